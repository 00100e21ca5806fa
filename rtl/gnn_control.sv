// ----------------------------------------------------------------------------
// gnn_control.sv  Control block: AHB-Lite registers, queues, resets
// ----------------------------------------------------------------------------
module gnn_control
  import gnn_pkg::*;
(
  // Fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [31:0] fill_desc,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [31:0] job_desc,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [31:0] cpl_word,
  input  logic        err_fill_last,
  input  logic        err_edge_row,
  input  logic        core_busy,
  output logic        engine_flush,
  input  logic        flush_done,
  output logic        core_rst_n_sync,
  output logic        core_reset_n
);

  localparam int FILL_LEVEL_BITS       = $clog2(FILL_QUEUE_DEPTH) + 1;
  localparam int JOB_LEVEL_BITS        = $clog2(JOB_QUEUE_DEPTH) + 1;
  localparam int COMPLETION_LEVEL_BITS = $clog2(CPL_QUEUE_DEPTH) + 1;

  // Fabric domain
  logic                             fabric_reset_n;
  logic                             core_rst_n_seen;
  logic                             engine_reset;
  logic                             flush_acknowledge_seen;
  logic [2:0]                       core_levels_seen;
  logic                             flush_request;
  logic                             fabric_queue_clear;
  logic                             fabric_queue_hold;
  logic                             fabric_queue_waiting;
  logic                             soft_reset_busy;
  logic                             soft_reset_start;
  logic                             fill_push;
  logic                             fill_full;
  logic [FILL_LEVEL_BITS-1:0]       fill_next_level;
  logic                             job_push;
  logic                             job_full;
  logic [JOB_LEVEL_BITS-1:0]        job_next_level;
  logic                             completion_pop;
  logic                             completion_empty;
  logic                             completion_next_empty;
  logic [COMPLETION_LEVEL_BITS-1:0] completion_next_level;
  logic [11:0]                      completion_next_head;

  // Core domain
  logic                             fabric_rst_n_seen;
  logic                             flush_request_seen;
  logic                             flush_acknowledge;
  logic                             core_queue_hold;
  logic                             core_queue_clear;
  logic                             fill_last_error;
  logic                             edge_row_error;
  logic                             core_busy_registered;
  logic                             fill_empty;
  logic                             job_empty;
  logic [30:0]                      job_head;
  logic                             completion_full;

  // ----------------------------------------------------------------------------
  // Reset synchronisers
  // ----------------------------------------------------------------------------
  // Each reset asserts asynchronously in its own domain. Into the other
  // domain it is a plain level synchroniser, so it asserts on a clock edge
  // and reaches all flops there together.
  gnn_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_n)
  );

  gnn_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  gnn_sync #(
    .WIDTH (1)
  ) u_core_reset_to_fabric (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_n_seen)
  );

  gnn_sync #(
    .WIDTH (1)
  ) u_fabric_reset_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_rst_n_seen)
  );

  assign engine_reset    = !core_rst_n_seen;
  assign core_rst_n_sync = core_reset_n;

  // ----------------------------------------------------------------------------
  // Flush handshake
  // ----------------------------------------------------------------------------
  gnn_sync #(
    .WIDTH (1)
  ) u_flush_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (flush_request),
    .q     (flush_request_seen)
  );

  gnn_sync #(
    .WIDTH (1)
  ) u_flush_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (flush_acknowledge),
    .q     (flush_acknowledge_seen)
  );

  gnn_ctrl_fabric_flush u_fabric_flush (
    .fabric_clk        (fabric_clk),
    .fabric_reset_n    (fabric_reset_n),
    .engine_reset      (engine_reset),
    .soft_reset_start  (soft_reset_start),
    .flush_acknowledge (flush_acknowledge_seen),
    .flush_request     (flush_request),
    .queue_clear       (fabric_queue_clear),
    .queue_hold        (fabric_queue_hold),
    .queue_waiting     (fabric_queue_waiting),
    .soft_reset_busy   (soft_reset_busy)
  );

  gnn_ctrl_core_flush u_core_flush (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .fabric_reset_seen    (!fabric_rst_n_seen),
    .flush_request        (flush_request_seen),
    .flush_done           (flush_done),
    .err_fill_last        (err_fill_last),
    .err_edge_row         (err_edge_row),
    .core_busy            (core_busy),
    .engine_flush         (engine_flush),
    .flush_acknowledge    (flush_acknowledge),
    .queue_hold           (core_queue_hold),
    .queue_clear          (core_queue_clear),
    .fill_last_error      (fill_last_error),
    .edge_row_error       (edge_row_error),
    .core_busy_registered (core_busy_registered)
  );

  // Sticky error levels and busy, cleared in the fabric's own reset
  gnn_sync #(
    .WIDTH (3)
  ) u_core_levels_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_reset_n),
    .d     ({core_busy_registered, edge_row_error, fill_last_error}),
    .q     (core_levels_seen)
  );

  // ----------------------------------------------------------------------------
  // AHB-Lite slave
  // ----------------------------------------------------------------------------
  gnn_ahb_slave u_ahb_slave (
    .fabric_clk            (fabric_clk),
    .fabric_reset_n        (fabric_reset_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .irq                   (irq),
    .engine_reset          (engine_reset),
    .soft_reset_busy       (soft_reset_busy),
    .queue_hold            (fabric_queue_hold),
    .queue_waiting         (fabric_queue_waiting),
    .core_busy             (core_levels_seen[2]),
    .fill_last_error       (core_levels_seen[0]),
    .edge_row_error        (core_levels_seen[1]),
    .soft_reset_start      (soft_reset_start),
    .fill_full             (fill_full),
    .fill_next_level       (fill_next_level),
    .fill_push             (fill_push),
    .job_full              (job_full),
    .job_next_level        (job_next_level),
    .job_push              (job_push),
    .completion_empty      (completion_empty),
    .completion_next_empty (completion_next_empty),
    .completion_next_level (completion_next_level),
    .completion_next_head  (completion_next_head),
    .completion_pop        (completion_pop)
  );

  // ----------------------------------------------------------------------------
  // Descriptor queues, fabric to core
  // ----------------------------------------------------------------------------
  gnn_async_fifo #(
    .WIDTH (32),
    .DEPTH (FILL_QUEUE_DEPTH)
  ) u_fill_queue (
    .scan_en          (scan_en),
    .write_clk        (fabric_clk),
    .write_clear      (fabric_queue_clear),
    .write_enable     (fill_push),
    .write_data       (ahb_hwdata),
    .write_full       (fill_full),
    .write_next_level (fill_next_level),
    .read_clk         (core_clk),
    .read_clear       (core_queue_clear),
    .read_enable      (fill_valid && fill_ready),
    .read_data        (fill_desc),
    .read_empty       (fill_empty),
    .read_next_data   (),
    .read_next_empty  (),
    .read_next_level  ()
  );

  assign fill_valid = !fill_empty && !core_queue_hold;

  // Job descriptor bit 31 is reserved and not stored
  gnn_async_fifo #(
    .WIDTH (31),
    .DEPTH (JOB_QUEUE_DEPTH)
  ) u_job_queue (
    .scan_en          (scan_en),
    .write_clk        (fabric_clk),
    .write_clear      (fabric_queue_clear),
    .write_enable     (job_push),
    .write_data       (ahb_hwdata[30:0]),
    .write_full       (job_full),
    .write_next_level (job_next_level),
    .read_clk         (core_clk),
    .read_clear       (core_queue_clear),
    .read_enable      (job_valid && job_ready),
    .read_data        (job_head),
    .read_empty       (job_empty),
    .read_next_data   (),
    .read_next_empty  (),
    .read_next_level  ()
  );

  assign job_valid = !job_empty && !core_queue_hold;
  assign job_desc  = {1'b0, job_head};

  // ----------------------------------------------------------------------------
  // Completion queue, core to fabric
  // ----------------------------------------------------------------------------
  // Only the kind, target and tag bits of a completion word are stored
  gnn_async_fifo #(
    .WIDTH (12),
    .DEPTH (CPL_QUEUE_DEPTH)
  ) u_completion_queue (
    .scan_en          (scan_en),
    .write_clk        (core_clk),
    .write_clear      (core_queue_clear),
    .write_enable     (cpl_valid && cpl_ready),
    .write_data       ({cpl_word[30], cpl_word[10:0]}),
    .write_full       (completion_full),
    .write_next_level (),
    .read_clk         (fabric_clk),
    .read_clear       (fabric_queue_clear),
    .read_enable      (completion_pop),
    .read_data        (),
    .read_empty       (completion_empty),
    .read_next_data   (completion_next_head),
    .read_next_empty  (completion_next_empty),
    .read_next_level  (completion_next_level)
  );

  assign cpl_ready = !completion_full && !core_queue_hold;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------
  // The completion queue's pointer and entry gate sample cpl_ready at the
  // same edge without a reset, so it must not move between core_clk edges.
  // The check arms at the first core reset release and stays armed.
  logic check_armed;
  logic cpl_ready_settled;

  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(negedge core_clk) begin
    cpl_ready_settled <= cpl_ready;
  end

  always_ff @(posedge core_clk) begin
    if (check_armed) begin
      completion_ready_between_edges : assert (cpl_ready == cpl_ready_settled);
    end
  end

endmodule
