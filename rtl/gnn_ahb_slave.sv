// ----------------------------------------------------------------------------
// gnn_ahb_slave.sv  AHB-Lite slave and control register file
// ----------------------------------------------------------------------------
module gnn_ahb_slave
  import gnn_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,

  // AHB-Lite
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

  // Engine state
  input  logic        engine_reset,
  input  logic        soft_reset_busy,
  input  logic        queue_hold,
  input  logic        queue_waiting,
  input  logic        core_busy,
  input  logic        fill_last_error,
  input  logic        edge_row_error,
  output logic        soft_reset_start,

  // Queues, fabric side, with levels and head after this cycle
  input  logic        fill_full,
  input  logic [$clog2(FILL_QUEUE_DEPTH):0] fill_next_level,
  output logic        fill_push,
  input  logic        job_full,
  input  logic [$clog2(JOB_QUEUE_DEPTH):0]  job_next_level,
  output logic        job_push,
  input  logic        completion_empty,
  input  logic        completion_next_empty,
  input  logic [$clog2(CPL_QUEUE_DEPTH):0]  completion_next_level,
  input  logic [11:0] completion_next_head,
  output logic        completion_pop
);

  localparam logic [31:0] ID_VALUE = 32'h474E_4E01;

  localparam logic [31:0] CONFIG_VALUE = {
    4'd0,
    4'(CPL_QUEUE_DEPTH),
    4'(JOB_QUEUE_DEPTH),
    4'(FILL_QUEUE_DEPTH),
    3'd0,
    5'(TILES),
    3'd0,
    5'(ACC_ROWS)
  };

  // Register word offsets, ahb_haddr[11:2]
  localparam logic [9:0] OFFSET_ID        = 10'h000;
  localparam logic [9:0] OFFSET_CONFIG    = 10'h001;
  localparam logic [9:0] OFFSET_CTRL      = 10'h002;
  localparam logic [9:0] OFFSET_STATUS    = 10'h003;
  localparam logic [9:0] OFFSET_ERROR     = 10'h004;
  localparam logic [9:0] OFFSET_FILL_PUSH = 10'h008;
  localparam logic [9:0] OFFSET_JOB_PUSH  = 10'h009;
  localparam logic [9:0] OFFSET_CPL_POP   = 10'h00A;
  localparam logic [9:0] OFFSET_LEVELS    = 10'h00B;

  logic        address_transfer;
  logic        address_word;
  logic        address_read;
  logic        address_write;

  logic        read_id_next;
  logic        read_config_next;
  logic        read_ctrl_next;
  logic        read_status_next;
  logic        read_error_next;
  logic        read_completion_next;
  logic        read_levels_next;

  logic        phase_valid;
  logic        phase_size_error;
  logic        read_id;
  logic        read_config;
  logic        read_ctrl;
  logic        read_status;
  logic        read_error;
  logic        read_completion;
  logic        read_levels;
  logic        write_ctrl;
  logic        write_error;
  logic        write_fill;
  logic        write_job;

  logic        error_second;
  logic        push_selected;
  logic        push_refused;
  logic        push_write;
  logic        push_written;
  logic        push_settled;
  logic        push_late;
  logic        push_dropped;
  logic        error_first;
  logic        stall;
  logic        transfer_done;

  logic        completion_irq_enable;
  logic        completion_irq_enable_next;
  logic        error_irq_enable;
  logic        error_irq_enable_next;
  logic        fill_full_error;
  logic        fill_full_error_next;
  logic        job_full_error;
  logic        job_full_error_next;
  logic        any_error;
  logic        completion_visible;
  logic        irq_next;
  logic        soft_reset_next;
  logic        queue_hold_next;
  logic        completion_next_visible;
  logic [31:0] completion_next_word;
  logic [31:0] read_data_next;

  // ----------------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------------
  // These registers have no reset and sample whenever ahb_hready is high, so
  // an address phase in the first cycle after fabric_rst_n rises is kept
  // while the internal reset is still held.
  assign address_transfer = ahb_hsel && ahb_htrans[1];
  assign address_word     = (ahb_hsize == 3'b010);
  assign address_read     = address_transfer && address_word && !ahb_hwrite;
  assign address_write    = address_transfer && address_word && ahb_hwrite;

  // Read selects of the next data phase, held while the bus waits
  always_comb begin
    read_id_next         = read_id;
    read_config_next     = read_config;
    read_ctrl_next       = read_ctrl;
    read_status_next     = read_status;
    read_error_next      = read_error;
    read_completion_next = read_completion;
    read_levels_next     = read_levels;
    if (ahb_hready) begin
      read_id_next         = address_read && (ahb_haddr[11:2] == OFFSET_ID);
      read_config_next     = address_read && (ahb_haddr[11:2] == OFFSET_CONFIG);
      read_ctrl_next       = address_read && (ahb_haddr[11:2] == OFFSET_CTRL);
      read_status_next     = address_read && (ahb_haddr[11:2] == OFFSET_STATUS);
      read_error_next      = address_read && (ahb_haddr[11:2] == OFFSET_ERROR);
      read_completion_next = address_read && (ahb_haddr[11:2] == OFFSET_CPL_POP);
      read_levels_next     = address_read && (ahb_haddr[11:2] == OFFSET_LEVELS);
    end
  end

  always_ff @(posedge fabric_clk) begin
    read_id         <= read_id_next;
    read_config     <= read_config_next;
    read_ctrl       <= read_ctrl_next;
    read_status     <= read_status_next;
    read_error      <= read_error_next;
    read_completion <= read_completion_next;
    read_levels     <= read_levels_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      phase_valid      <= address_transfer;
      phase_size_error <= address_transfer && !address_word;
      write_ctrl       <= address_write && (ahb_haddr[11:2] == OFFSET_CTRL);
      write_error      <= address_write && (ahb_haddr[11:2] == OFFSET_ERROR);
      write_fill       <= address_write && (ahb_haddr[11:2] == OFFSET_FILL_PUSH);
      write_job        <= address_write && (ahb_haddr[11:2] == OFFSET_JOB_PUSH);
    end
  end

  // ----------------------------------------------------------------------------
  // Data phase response
  // ----------------------------------------------------------------------------
  // A captured transfer waits while the slave is in reset and while a queue
  // flush started by a reset has not yet cleared the queues. A push enters
  // its queue in its first free data cycle and is answered two cycles later,
  // once the core reset sampled at that edge has passed the synchroniser, so
  // a push that the core reset overtook gets ERROR and not a lost OKAY.
  assign push_selected = write_fill || write_job;
  assign push_refused  = push_selected && !push_written && (engine_reset || soft_reset_busy);
  assign push_late     = push_settled && engine_reset;
  assign push_write    = phase_valid && fabric_reset_n && !error_second && push_selected
                         && !push_refused && !push_written && !queue_waiting;
  assign error_first   = phase_valid && fabric_reset_n && !error_second
                         && (phase_size_error || push_refused || push_late);
  assign stall         = phase_valid && !error_second
                         && (!fabric_reset_n || (push_selected && !push_refused && !push_settled));
  assign transfer_done = phase_valid && fabric_reset_n && !error_second && !error_first && !stall;

  assign ahb_hreadyout = !(error_first || stall);
  assign ahb_hresp     = error_first || error_second;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      error_second <= 1'b0;
      push_written <= 1'b0;
      push_settled <= 1'b0;
    end else begin
      error_second <= error_first;
      push_written <= push_written ? !(transfer_done || error_first) : push_write;
      push_settled <= push_written && !(transfer_done || error_first);
    end
  end

  // Fullness is judged when the push is written
  always_ff @(posedge fabric_clk) begin
    if (push_write) begin
      push_dropped <= write_fill ? fill_full : job_full;
    end
  end

  // ----------------------------------------------------------------------------
  // Register writes and queue strobes
  // ----------------------------------------------------------------------------
  // A pop takes exactly the word that the read returned, whose valid bit
  // already holds the queue hold of its address phase.
  assign fill_push        = push_write && write_fill;
  assign job_push         = push_write && write_job;
  assign completion_pop   = transfer_done && read_completion && ahb_hrdata[31];
  assign soft_reset_start = transfer_done && write_ctrl && ahb_hwdata[8];

  always_comb begin
    completion_irq_enable_next = completion_irq_enable;
    error_irq_enable_next      = error_irq_enable;
    if (!fabric_reset_n) begin
      completion_irq_enable_next = 1'b0;
      error_irq_enable_next      = 1'b0;
    end else if (transfer_done && write_ctrl) begin
      completion_irq_enable_next = ahb_hwdata[0];
      error_irq_enable_next      = ahb_hwdata[1];
    end
  end

  // A push to a full queue is dropped and leaves a sticky bit when it is
  // answered OKAY
  always_comb begin
    fill_full_error_next = 1'b0;
    job_full_error_next  = 1'b0;
    if (fabric_reset_n) begin
      fill_full_error_next = (fill_full_error && !(transfer_done && write_error && ahb_hwdata[2]))
                             || (transfer_done && write_fill && push_dropped);
      job_full_error_next  = (job_full_error && !(transfer_done && write_error && ahb_hwdata[3]))
                             || (transfer_done && write_job && push_dropped);
    end
  end

  always_ff @(posedge fabric_clk) begin
    completion_irq_enable <= completion_irq_enable_next;
    error_irq_enable      <= error_irq_enable_next;
    fill_full_error       <= fill_full_error_next;
    job_full_error        <= job_full_error_next;
  end

  // ----------------------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------------------
  assign completion_visible = !queue_hold && !completion_empty;
  assign any_error          = fill_last_error || edge_row_error || fill_full_error || job_full_error;

  assign irq_next = fabric_reset_n
                    && ((completion_irq_enable && completion_visible) || (error_irq_enable && any_error));

  always_ff @(posedge fabric_clk) begin
    irq <= irq_next;
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------
  // The read data is registered at the end of the address phase, so that no
  // path from the core's queue storage reaches the port. Fabric-side state is
  // taken as it will be in the data phase, so a read sees a write or pop just
  // before it. What the core changes is seen through its synchronisers one
  // cycle before the data phase.
  assign soft_reset_next = soft_reset_busy || soft_reset_start;
  assign queue_hold_next = queue_hold || soft_reset_start;

  assign completion_next_visible = !queue_hold_next && !completion_next_empty;
  assign completion_next_word    = {
    completion_next_visible,
    completion_next_visible && completion_next_head[11],
    19'd0,
    completion_next_visible ? completion_next_head[10:0] : 11'd0
  };

  always_comb begin
    read_data_next = '0;
    if (read_id_next) begin
      read_data_next = read_data_next | ID_VALUE;
    end
    if (read_config_next) begin
      read_data_next = read_data_next | CONFIG_VALUE;
    end
    if (read_ctrl_next) begin
      read_data_next = read_data_next
                       | {23'd0, soft_reset_next, 6'd0, error_irq_enable_next, completion_irq_enable_next};
    end
    if (read_status_next) begin
      read_data_next = read_data_next | {28'd0, irq_next, core_busy, soft_reset_next, engine_reset};
    end
    if (read_error_next) begin
      read_data_next = read_data_next
                       | {28'd0, job_full_error_next, fill_full_error_next, edge_row_error, fill_last_error};
    end
    if (read_completion_next) begin
      read_data_next = read_data_next | completion_next_word;
    end
    if (read_levels_next && !queue_hold_next) begin
      read_data_next = read_data_next | {12'd0, 4'(completion_next_level), 4'd0, 4'(job_next_level),
                                         4'd0, 4'(fill_next_level)};
    end
  end

  always_ff @(posedge fabric_clk) begin
    ahb_hrdata <= read_data_next;
  end

endmodule
