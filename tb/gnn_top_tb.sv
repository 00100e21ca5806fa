// ----------------------------------------------------------------------------
// gnn_top_tb.sv  Sfax-GNN self-checking top-level testbench
// ----------------------------------------------------------------------------
module gnn_top_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and program operations
  // --------------------------------------------------------------------------
  // Each run reads tests/cases/NAME_prog.hex (96-bit lines: operation [95:88],
  // a [87:64], b [63:32], c [31:0]), NAME_in.hex with the ingress beats and
  // NAME_out.hex with the expected result beats (last at bit 256).
  localparam int IN_DEPTH   = 8192;
  localparam int OUT_DEPTH  = 8192;
  localparam int PROG_DEPTH = 4096;
  localparam int CPL_GROUP  = 64;

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_READ          = 8'h02;
  localparam logic [7:0] OP_IDLE          = 8'h03;
  localparam logic [7:0] OP_POLL          = 8'h04;
  localparam logic [7:0] OP_PUSH_FILL     = 8'h05;
  localparam logic [7:0] OP_PUSH_JOB      = 8'h06;
  localparam logic [7:0] OP_POP_GROUP     = 8'h07;
  localparam logic [7:0] OP_WAIT_RESULTS  = 8'h08;
  localparam logic [7:0] OP_WAIT_INGRESS  = 8'h09;
  localparam logic [7:0] OP_INGRESS_LIMIT = 8'h0A;
  localparam logic [7:0] OP_INGRESS_GAPS  = 8'h0B;
  localparam logic [7:0] OP_EGRESS_MODE   = 8'h0C;
  localparam logic [7:0] OP_EGRESS_HOLD   = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET    = 8'h0E;
  localparam logic [7:0] OP_FABRIC_RESET  = 8'h0F;
  localparam logic [7:0] OP_RESULT_ABORT  = 8'h10;
  localparam logic [7:0] OP_RESULT_RESYNC = 8'h11;
  localparam logic [7:0] OP_FIGURE        = 8'h12;
  localparam logic [7:0] OP_WAIT_IRQ      = 8'h13;
  localparam logic [7:0] OP_QUIET         = 8'h14;
  localparam logic [7:0] OP_INGRESS_JUMP  = 8'h15;
  localparam logic [7:0] OP_INGRESS_STOP  = 8'h16;
  localparam logic [7:0] OP_EXPECT_CPL    = 8'h17;
  localparam logic [7:0] OP_WAIT_CORE     = 8'h18;
  localparam logic [7:0] OP_CHECK_IRQ     = 8'h19;
  localparam logic [7:0] OP_ACCESS        = 8'h1A;
  localparam logic [7:0] OP_PIPELINE      = 8'h1B;
  localparam logic [7:0] OP_FIGURE_RANGE  = 8'h1C;
  localparam logic [7:0] OP_BLOCK_GAP     = 8'h1D;
  localparam logic [7:0] OP_PUSH_RESET    = 8'h1E;
  localparam logic [7:0] OP_HEADER        = 8'hF0;
  localparam logic [7:0] OP_COUNTS        = 8'hF1;

  // Register offsets
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_FILL_PUSH = 12'h020;
  localparam logic [11:0] REG_JOB_PUSH  = 12'h024;
  localparam logic [11:0] REG_CPL_POP   = 12'h028;
  localparam logic [11:0] REG_LEVELS    = 12'h02C;
  localparam logic [11:0] REG_CTRL      = 12'h008;

  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         dma_in_valid;
  logic         dma_in_ready;
  logic [255:0] dma_in_data;
  logic         dma_in_last;
  logic         res_out_valid;
  logic         res_out_ready;
  logic [255:0] res_out_data;
  logic         res_out_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [307:0] scan_in;
  logic [307:0] scan_out;

  gnn_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .dma_in_valid  (dma_in_valid),
    .dma_in_ready  (dma_in_ready),
    .dma_in_data   (dma_in_data),
    .dma_in_last   (dma_in_last),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_last  (res_out_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  // --------------------------------------------------------------------------
  // Test case memories
  // --------------------------------------------------------------------------
  logic [259:0] in_mem   [IN_DEPTH];
  logic [259:0] out_mem  [OUT_DEPTH];
  logic [95:0]  prog_mem [PROG_DEPTH];
  int           beat_cycle [OUT_DEPTH];
  int           beat_ingress [OUT_DEPTH];

  string test_name       = "";
  real   core_period     = 1.0;
  real   fabric_period   = 2.0;
  real   fabric_phase    = 0.0;
  int    acc_rows        = 16;
  int    watchdog_cycles = 100000;
  int    in_count        = 0;
  int    out_count       = 0;
  int    seed            = 1;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  int    errors       = 0;
  int    core_cycle   = 0;
  real   release_time = 0.0;
  bit    checks_on    = 1'b0;
  bit    clocks_on    = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors, run stopped", test_name);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    wait (clocks_on);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Watchdog
  int prog_line = 0;
  int cpl_popped = 0;

  int case_start = 0;

  always @(posedge core_clk) begin
    if (core_cycle - case_start > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog expired after %0d core cycles at program line %0d", test_name,
               core_cycle - case_start, prog_line);
      $display("  ingress beats offered up to %0d, %0d taken; %0d of %0d result beats seen; %0d completions popped",
               in_idx, in_accepted, out_idx, out_count, cpl_popped);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------
  int   in_idx       = 0;
  int   in_limit     = 0;
  int   in_accepted  = 0;
  int   in_gap_pct   = 0;
  bit   in_stop      = 1'b0;
  bit   in_jump_req  = 1'b0;
  int   in_jump_idx  = 0;
  int   in_pushed    = 0;
  logic dma_in_valid_r = 1'b0;

  assign dma_in_valid = dma_in_valid_r;
  assign dma_in_data  = in_mem[in_idx][255:0];
  assign dma_in_last  = in_mem[in_idx][256];

  always @(posedge core_clk) begin
    int  next_idx;
    bit  accepted;
    bit  keep_valid;
    logic valid_next;

    next_idx = in_idx;
    accepted = 1'b0;
    if (dma_in_valid_r && core_rst_n === 1'b1 && dma_in_ready === 1'b1) begin
      accepted = 1'b1;
    end
    if (checks_on && dma_in_ready !== 1'b0 && dma_in_ready !== 1'b1) begin
      fail("dma_in_ready is unknown");
    end
    if (accepted) begin
      next_idx = in_idx + 1;
      in_accepted <= in_accepted + 1;
    end

    // At most two beats are taken ahead of the fill they belong to
    if (checks_on && accepted && in_idx >= in_pushed + 2) begin
      fail($sformatf("ingress beat %0d taken more than two beats ahead of the fills pushed, which end at beat %0d",
                     in_idx, in_pushed));
    end

    keep_valid = dma_in_valid_r && !accepted;
    if (in_jump_req) begin
      next_idx    = in_jump_idx;
      in_pushed   = in_jump_idx;
      keep_valid  = 1'b0;
      in_jump_req = 1'b0;
    end

    if (in_stop) begin
      valid_next = 1'b0;
    end else if (keep_valid) begin
      valid_next = 1'b1;
    end else if (next_idx < in_limit && next_idx < in_count) begin
      valid_next = ($urandom_range(99) >= in_gap_pct);
    end else begin
      valid_next = 1'b0;
    end

    in_idx         <= next_idx;
    dma_in_valid_r <= valid_next;
  end

  // --------------------------------------------------------------------------
  // Result monitor and egress ready
  // --------------------------------------------------------------------------
  int   out_idx        = 0;
  bit   abort_mode     = 1'b0;
  int   abort_limit    = 0;
  int   egress_mode    = 0;
  int   egress_param1  = 100;
  int   egress_param2  = 0;
  int   stretch_left   = 0;
  int   period_count   = 0;
  int   hold_idx       = -1;
  int   hold_cycles    = 0;
  int   hold_left      = 0;
  logic res_out_ready_r = 1'b0;
  logic prev_offer     = 1'b0;
  logic [256:0] prev_beat = '0;

  assign res_out_ready = res_out_ready_r;

  always @(posedge core_clk) begin
    logic ready_next;
    logic [256:0] seen;
    logic [256:0] expected;

    if (checks_on) begin
      if (res_out_valid !== 1'b0 && res_out_valid !== 1'b1) begin
        fail("res_out_valid is unknown");
      end

      // valid/ready rule: an offered beat stays until accepted
      if (prev_offer && !abort_mode && core_rst_n === 1'b1) begin
        if (res_out_valid !== 1'b1) begin
          fail("res_out_valid fell before its beat was accepted");
        end else if ({res_out_last, res_out_data} !== prev_beat) begin
          fail("res_out data changed before its beat was accepted");
        end
      end

      if (res_out_valid === 1'b1 && res_out_ready_r) begin
        seen = {res_out_last, res_out_data};
        if (abort_mode && out_idx >= abort_limit) begin
          fail($sformatf("result beat %0d offered beyond the aborted job (limit %0d)", out_idx, abort_limit));
        end else if (out_idx >= out_count) begin
          fail($sformatf("unexpected result beat %0d (only %0d expected): %h", out_idx, out_count, seen));
        end else begin
          expected = out_mem[out_idx][256:0];
          if (seen !== expected) begin
            fail($sformatf("result beat %0d (row %0d, beat %0d of its row): expected last=%0d data=%h, seen last=%0d data=%h",
                           out_idx, out_idx / 4, out_idx % 4, expected[256], expected[255:0], seen[256], seen[255:0]));
          end
          beat_cycle[out_idx]   = core_cycle;
          beat_ingress[out_idx] = in_accepted;
        end
        out_idx = out_idx + 1;
      end
      prev_offer = (res_out_valid === 1'b1) && !res_out_ready_r;
      prev_beat  = {res_out_last, res_out_data};
    end

    // ready pattern for the next cycle
    if (hold_idx >= 0 && out_idx == hold_idx) begin
      hold_left = hold_cycles;
      hold_idx  = -1;
    end
    if (hold_left > 0) begin
      hold_left  = hold_left - 1;
      ready_next = 1'b0;
    end else if (egress_mode == 0) begin
      ready_next = 1'b1;
    end else if (egress_mode == 1) begin
      ready_next = ($urandom_range(99) < egress_param1);
    end else if (egress_mode == 2) begin
      if (stretch_left > 0) begin
        stretch_left = stretch_left - 1;
        ready_next   = 1'b0;
      end else if ($urandom_range(egress_param2 - 1) == 0) begin
        stretch_left = egress_param1;
        ready_next   = 1'b0;
      end else begin
        ready_next = ($urandom_range(99) < 60);
      end
    end else if (egress_mode == 4) begin
      // Fixed pattern: param1 cycles high, then param2 cycles low
      ready_next   = period_count < egress_param1;
      period_count = (period_count + 1) % (egress_param1 + egress_param2);
    end else begin
      ready_next = 1'b0;
    end
    res_out_ready_r <= ready_next;
  end

  // --------------------------------------------------------------------------
  // Reset gating checks
  // --------------------------------------------------------------------------
  // While core_rst_n is low no beat may be accepted or offered. While the
  // core is seen to run its flush for a fabric reset the same holds. The
  // core leaves reset through a two-flop release, so the two core edges
  // after core_rst_n rises still belong to the reset.
  bit flush_window  = 1'b0;
  int release_edges = 2;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      release_edges <= 0;
    end else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && (core_rst_n === 1'b0 || release_edges < 2 || flush_window)) begin
      if (dma_in_ready !== 1'b0) begin
        fail($sformatf("dma_in_ready=%b while the core is in reset (dma_in_valid=%b)", dma_in_ready, dma_in_valid));
      end
      if (res_out_valid !== 1'b0) begin
        fail($sformatf("res_out_valid=%b while the core is in reset", res_out_valid));
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (checks_on && fabric_rst_n === 1'b1) begin
      if (irq !== 1'b0 && irq !== 1'b1) begin
        fail("irq is unknown");
      end
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout is unknown");
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  logic ahb_data_phase   = 1'b0;
  logic ahb_foreign_wait = 1'b0;

  // A foreign wait state stands for another slave holding the bus
  assign ahb_hready = ahb_foreign_wait ? 1'b0 : ahb_data_phase ? ahb_hreadyout : 1'b1;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = '0;
  end

  // Bus inputs change at the falling fabric_clk edge. Verilator treats a
  // non-blocking assignment in a task called from an initial block as
  // blocking, which would race the design's flops at the rising edge.
  task automatic bus_skew();
    @(negedge fabric_clk);
  endtask

  // Address phase, called at a fabric_clk edge
  task automatic ahb_address(input logic [11:0] addr, input logic write, input logic [2:0] size);
    bus_skew();
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  // Data phase, from the edge that samples the address phase
  task automatic ahb_data(input logic [31:0] wdata, input bit allow_wait,
                          output logic [31:0] rdata, output logic resp);
    int          waits;
    int          wait_states;
    bit          error_first;
    bit          push;
    logic [11:0] addr;

    addr = ahb_haddr;
    push = ahb_hwrite && (addr == REG_FILL_PUSH || addr == REG_JOB_PUSH);
    @(posedge fabric_clk);
    bus_skew();
    ahb_hsel       = 1'b0;
    ahb_htrans     = 2'b00;
    ahb_hwdata     = wdata;
    ahb_data_phase = 1'b1;
    waits       = 0;
    wait_states = 0;
    error_first = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      if (ahb_hreadyout !== 1'b0) begin
        fail("ahb_hreadyout unknown in a data phase");
      end
      if (ahb_hresp === 1'b1) begin
        error_first = 1'b1;
      end else begin
        wait_states = wait_states + 1;
      end
      waits = waits + 1;
      if (waits > 64) begin
        fail("AHB data phase never completes");
        break;
      end
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    // A push gets two wait states. After a reset the queue flush can hold it
    // first, up to the 16th fabric_clk edge after the later reset ends, so it
    // ends by the 18th. A push refused during a reset may get none. Nothing
    // else waits unless its data phase met the slave's internal reset.
    if (push && resp === 1'b0 && wait_states < 2) begin
      fail($sformatf("%0d wait states in an OKAY push to 0x%03h, expected two", wait_states, addr));
    end else if (push && wait_states == 1) begin
      fail($sformatf("one wait state in a push to 0x%03h answered ERROR, expected two or none", addr));
    end else if (push && wait_states > 2) begin
      if ($realtime > release_time + 18.0 * fabric_period + 0.001) begin
        fail($sformatf("%0d wait states in a push to 0x%03h ending %0.1f fabric cycles after the later reset ended, at most 18 allowed",
                       wait_states, addr, ($realtime - release_time) / fabric_period));
      end else begin
        $display("push to 0x%03h held by %0d wait states, ending %0.1f fabric cycles after the later reset ended",
                 addr, wait_states, ($realtime - release_time) / fabric_period);
      end
    end else if (!push && wait_states > 0 && !allow_wait) begin
      fail($sformatf("%0d wait states in a %s of 0x%03h, expected none", wait_states,
                     ahb_hwrite ? "write" : "read", addr));
    end
    fork
      begin
        bus_skew();
        ahb_data_phase = 1'b0;
      end
    join_none
    if (resp === 1'b1 && !error_first) begin
      fail("AHB ERROR response without its first cycle (hresp=1 with hreadyout=0)");
    end
    if (resp !== 1'b0 && resp !== 1'b1) begin
      fail("ahb_hresp unknown");
    end
  endtask

  // Write, then a read whose address phase overlaps the write's data phase
  task automatic pipelined_pair(input logic [11:0] write_addr, input logic [31:0] wdata,
                                input logic [11:0] read_addr, input logic [31:0] expected,
                                input logic [31:0] mask);
    ahb_address(write_addr, 1'b1, 3'b010);
    @(posedge fabric_clk);
    bus_skew();
    ahb_hwdata     = wdata;
    ahb_data_phase = 1'b1;
    ahb_haddr      = read_addr;
    ahb_hwrite     = 1'b0;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("pipelined write to 0x%03h: hreadyout=%b hresp=%b, expected a zero-wait OKAY",
                     write_addr, ahb_hreadyout, ahb_hresp));
    end
    bus_skew();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("pipelined read of 0x%03h: hreadyout=%b hresp=%b, expected a zero-wait OKAY",
                     read_addr, ahb_hreadyout, ahb_hresp));
    end else if ((ahb_hrdata & mask) !== (expected & mask)) begin
      fail($sformatf("pipelined read of 0x%03h = 0x%08h, expected 0x%08h under mask 0x%08h",
                     read_addr, ahb_hrdata, expected, mask));
    end
    fork
      begin
        bus_skew();
        ahb_data_phase = 1'b0;
      end
    join_none
  endtask

  task automatic ahb_transfer(input logic [11:0] addr, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    ahb_address(addr, write, size);
    ahb_data(wdata, 1'b0, rdata, resp);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic resp_expected);
    logic [31:0] rdata;
    logic        resp;
    ahb_transfer(addr, 1'b1, 3'b010, data, rdata, resp);
    if (resp !== resp_expected) begin
      fail($sformatf("write 0x%03h = 0x%08h: response %0d, expected %0d", addr, data, resp, resp_expected));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic resp;
    ahb_transfer(addr, 1'b0, 3'b010, 32'h0, rdata, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("read 0x%03h: ERROR response", addr));
    end
  endtask

  task automatic ahb_poll(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    int          tries;
    tries = 0;
    forever begin
      ahb_read(addr, rdata);
      if ((rdata & mask) === (expected & mask)) begin
        break;
      end
      tries = tries + 1;
      if (tries > 200000) begin
        fail($sformatf("poll of 0x%03h never reads 0x%08h under mask 0x%08h (last 0x%08h)", addr, expected, mask, rdata));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Completion checks
  // --------------------------------------------------------------------------
  // Fills complete in fill-queue order and jobs in job-queue order; how the
  // two interleave depends on timing, so each kind is matched in its own order.
  task automatic pop_group(input int count, input int first_line);
    logic [31:0] fill_words [CPL_GROUP];
    logic [31:0] job_words  [CPL_GROUP];
    int          job_beats  [CPL_GROUP];
    int          fill_total;
    int          job_total;
    int          fill_next;
    int          job_next;
    logic [31:0] word;
    int          popped;
    int          tries;

    fill_total = 0;
    job_total  = 0;
    for (int n = 0; n < count; n++) begin
      word = prog_mem[first_line + n][63:32];
      if (word[30]) begin
        job_words[job_total] = word;
        job_beats[job_total] = int'(prog_mem[first_line + n][31:0]);
        job_total = job_total + 1;
      end else begin
        fill_words[fill_total] = word;
        fill_total = fill_total + 1;
      end
    end

    fill_next = 0;
    job_next  = 0;
    popped    = 0;
    tries     = 0;
    while (popped < count) begin
      ahb_read(REG_CPL_POP, word);
      if (word == 32'h0) begin
        tries = tries + 1;
        if (tries > 400000) begin
          fail($sformatf("completion %0d of %0d never arrives", popped + 1, count));
          break;
        end
        continue;
      end
      popped = popped + 1;
      cpl_popped = cpl_popped + 1;
      if (word[30]) begin
        if (job_next >= job_total) begin
          fail($sformatf("unexpected job completion 0x%08h", word));
        end else begin
          if (word !== job_words[job_next]) begin
            fail($sformatf("job completion 0x%08h, expected 0x%08h", word, job_words[job_next]));
          end
          if (!abort_mode && out_idx < job_beats[job_next]) begin
            fail($sformatf("job completion 0x%08h seen after %0d result beats, before its last beat %0d was accepted",
                           word, out_idx, job_beats[job_next]));
          end
          job_next = job_next + 1;
        end
      end else begin
        if (fill_next >= fill_total) begin
          fail($sformatf("unexpected fill completion 0x%08h", word));
        end else begin
          if (word !== fill_words[fill_next]) begin
            fail($sformatf("fill completion 0x%08h, expected 0x%08h", word, fill_words[fill_next]));
          end
          fill_next = fill_next + 1;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------
  // core_rst_n falls in the middle of a core cycle with a beat offered, and
  // the gating checks above judge every core edge while it is low. Pushes
  // while ENGINE_RESET is seen must get ERROR. The release comes while a CTRL
  // write address phase is already driven, so that write and a new ingress
  // beat both fall in the first cycle after the reset.
  task automatic core_reset(input int width, input int next_beat, input logic [31:0] flags,
                            input logic [31:0] push_word);
    logic [31:0] rdata;
    logic        resp;
    int          waited;

    if (flags[0]) begin
      while (dma_in_valid_r !== 1'b1) begin
        @(posedge core_clk);
      end
    end
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    $display("core_rst_n low at %0.3f ns", $realtime);
    @(posedge fabric_clk);
    waited = 1;

    if (flags[1]) begin
      repeat (5) @(posedge fabric_clk);
      waited = waited + 5;
      ahb_read(REG_STATUS, rdata);
      if (rdata[0] !== 1'b1) begin
        fail($sformatf("STATUS.ENGINE_RESET=%b during core reset", rdata[0]));
      end
      ahb_read(REG_CTRL, rdata);
      if (rdata !== {24'h0, flags[23:16]}) begin
        fail($sformatf("CTRL=0x%08h during core reset, expected it kept at 0x%02h", rdata, flags[23:16]));
      end
      ahb_write(REG_FILL_PUSH, push_word, 1'b1);
      ahb_write(REG_JOB_PUSH, push_word, 1'b1);
      ahb_read(REG_LEVELS, rdata);
      if ((rdata & 32'h000F0F0F) !== 32'h0) begin
        fail($sformatf("LEVELS=0x%08h during core reset, expected empty queues", rdata));
      end
      waited = waited + 10;
    end
    while (waited < width) begin
      @(posedge fabric_clk);
      waited = waited + 1;
    end

    ahb_address(REG_CTRL, 1'b1, 3'b010);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    release_time = $realtime;
    $display("core_rst_n high at %0.3f ns", $realtime);
    in_idx    = next_beat;
    in_pushed = next_beat;
    dma_in_valid_r = (next_beat < in_limit && next_beat < in_count);
    ahb_data({24'h0, flags[15:8]}, 1'b0, rdata, resp);
    if (resp !== 1'b0) begin
      fail("CTRL write in the first fabric cycle after core reset got ERROR");
    end
  endtask

  // fabric_rst_n falls alone. The core flushes two to three core cycles
  // later, so from the fifth core edge until the release no beat may be taken
  // or offered. A write is sampled in the first fabric cycle after the
  // release; it is held with wait states and must then take effect. The
  // ingress offers the next beat from the release on.
  task automatic fabric_reset(input int width, input logic [11:0] addr, input logic [31:0] data,
                              input int next_beat);
    logic [31:0] rdata;
    logic        resp;

    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1'b0;
    $display("fabric_rst_n low at %0.3f ns", $realtime);
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    flush_window = 1'b1;
    repeat (width) @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || irq !== 1'b0) begin
      fail($sformatf("in fabric reset with no transfer: hreadyout=%b irq=%b, expected 1 and 0", ahb_hreadyout, irq));
    end

    ahb_address(addr, 1'b1, 3'b010);
    #(core_period * 0.3);
    flush_window = 1'b0;
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    in_stop   = 1'b0;
    in_idx    = next_beat;
    in_pushed = next_beat;
    dma_in_valid_r = (next_beat < in_limit && next_beat < in_count);
    ahb_data(data, 1'b1, rdata, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("write to 0x%03h in the first fabric cycle after fabric reset got ERROR", addr));
    end else if (addr == REG_FILL_PUSH) begin
      in_pushed = next_beat + int'(data[23:12]);
    end
  endtask

  // A push with its address phase at fabric edge K+offset, while core_rst_n
  // falls between edges K and K+1, fall_permille thousandths of a core cycle
  // after K, and stays low for eight fabric cycles. The push is written at
  // the edge that ends the first cycle of its data phase. After the reset a
  // second push of the same kind serves as a fence, and any completion of
  // the first push must come ahead of the fence's.
  task automatic push_around_reset(input int offset, input bit job, input int fall_permille,
                                   input logic [31:0] desc, input logic [31:0] cpl_word,
                                   input logic [31:0] next_desc, input logic [31:0] next_cpl_word);
    logic [11:0] addr;
    logic [31:0] rdata;
    logic        resp;
    real         edge_k;
    real         fall_time;
    real         write_time;
    bit          after_fall;
    bit          completed;
    bit          fenced;
    int          tries;
    string       trial;
    string       outcome;

    addr  = job ? REG_JOB_PUSH : REG_FILL_PUSH;
    trial = $sformatf("to 0x%03h at edge K%s%0d, core_rst_n low %0.2f core cycles after edge K", addr,
                      offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, real'(fall_permille) / 1000.0);

    // Schedule
    @(posedge fabric_clk);
    edge_k     = $realtime + 3.0 * fabric_period;
    fall_time  = edge_k + core_period * real'(fall_permille) / 1000.0;
    write_time = edge_k + real'(offset + 1) * fabric_period;
    after_fall = write_time > fall_time;
    fork
      begin
        #(fall_time - $realtime);
        core_rst_n = 1'b0;
      end
    join_none

    // Push
    repeat (offset + 2) @(posedge fabric_clk);
    ahb_address(addr, 1'b1, 3'b010);
    ahb_data(desc, 1'b0, rdata, resp);
    if (after_fall && resp !== 1'b1) begin
      fail($sformatf("push %s: written after core_rst_n fell, answered OKAY, expected ERROR", trial));
    end else if (!after_fall && resp !== 1'b0) begin
      fail($sformatf("push %s: written before core_rst_n fell, answered ERROR, expected OKAY", trial));
    end

    // Reset ends
    if ($realtime < fall_time + 8.0 * fabric_period) begin
      #(fall_time + 8.0 * fabric_period - $realtime);
    end
    core_rst_n   = 1'b1;
    release_time = $realtime;
    ahb_poll(REG_STATUS, 32'h0, 32'h1);
    while ($realtime < release_time + 20.0 * fabric_period) begin
      @(posedge fabric_clk);
    end
    ahb_read(REG_LEVELS, rdata);
    if (resp === 1'b1 && (rdata & 32'h000F0F0F) !== 32'h0) begin
      fail($sformatf("push %s answered ERROR: LEVELS=0x%08h after the reset, expected 0", trial, rdata));
    end

    // Fence push
    ahb_write(addr, next_desc, 1'b0);
    completed = 1'b0;
    fenced    = 1'b0;
    tries     = 0;
    while (!fenced && tries < 100) begin
      ahb_read(REG_CPL_POP, rdata);
      tries = tries + 1;
      if (rdata === cpl_word && !completed) begin
        completed = 1'b1;
      end else if (rdata === next_cpl_word) begin
        fenced = 1'b1;
      end else if (rdata !== 32'h0) begin
        fail($sformatf("after push %s: completion 0x%08h, expected 0x%08h or 0x%08h", trial, rdata, cpl_word,
                       next_cpl_word));
      end
    end
    if (!fenced) begin
      fail($sformatf("after push %s: the push 0x%08h after the reset never completes", trial, next_desc));
    end
    if (completed && resp === 1'b1) begin
      fail($sformatf("push %s answered ERROR, but it completed", trial));
    end else if (!completed && resp === 1'b0 && after_fall) begin
      fail($sformatf("push %s answered OKAY after core_rst_n fell, and it never completes", trial));
    end
    ahb_read(REG_LEVELS, rdata);
    if ((rdata & 32'h000F0F0F) !== 32'h0) begin
      fail($sformatf("after push %s: LEVELS=0x%08h once the fence has completed, expected 0", trial, rdata));
    end
    if (resp === 1'b1) begin
      outcome = "ERROR";
    end else if (completed) begin
      outcome = "OKAY, completed";
    end else begin
      outcome = "OKAY, lost";
    end
    $display("push %s: %s", trial, outcome);
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  // A block's first result beat follows its close by a fixed drain latency,
  // so the spacing of first beats is the spacing of block closes. Each figure
  // is work over the cycles from the first beat of the first measured block
  // to the first beat of the last one, truncated to three decimals:
  //   agg_edges_per_cycle        edges of blocks 2..n of the first job
  //   agg_stream_edges_per_cycle edges of all blocks of both jobs but the first
  //   xform_macs_per_cycle       (blocks - 1) * ACC_ROWS * 128 * 128
  //   egress_beats_per_cycle_backpressure
  //                              beats accepted under a fixed ready pattern
  // A figure given a range fails the run outside it.
  int figure_low  [8] = '{default: 0};
  int figure_high [8] = '{default: 0};

  task automatic figure(input int work, input int figure_id, input int first_beat, input int last_beat);
    real   value;
    int    cycles;
    int    thousandths;
    string name;

    if (last_beat >= out_idx || first_beat >= out_idx) begin
      fail($sformatf("figure %0d: its result beats were not all seen", figure_id));
      return;
    end
    cycles = beat_cycle[last_beat] - beat_cycle[first_beat];
    if (cycles <= 0) begin
      fail($sformatf("figure %0d: no cycles between beats %0d and %0d", figure_id, first_beat, last_beat));
      return;
    end
    value = $floor(real'(work) * 1000.0 / real'(cycles)) / 1000.0;
    case (figure_id)
      1:       name = "agg_edges_per_cycle";
      2:       name = "agg_stream_edges_per_cycle";
      3:       name = "xform_macs_per_cycle";
      4:       name = "egress_beats_per_cycle_backpressure";
      default: name = "unknown";
    endcase
    $display("FIGURE %s %0.3f", name, value);
    $display("  (%0d over %0d cycles, result beats %0d to %0d, %0d ingress beats taken meanwhile)", work, cycles,
             first_beat, last_beat, beat_ingress[last_beat] - beat_ingress[first_beat]);
    thousandths = $rtoi(value * 1000.0 + 0.5);
    if (figure_id < 8 && figure_high[figure_id] > 0) begin
      if (thousandths < figure_low[figure_id] || thousandths > figure_high[figure_id]) begin
        fail($sformatf("%s is %0.3f, outside %0.3f to %0.3f", name, value, real'(figure_low[figure_id]) / 1000.0,
                       real'(figure_high[figure_id]) / 1000.0));
      end
    end
  endtask

  // A block's first result beat against the first beat of the block before
  task automatic block_gap(input int first_beat, input int next_beat, input int expected);
    int cycles;
    int block_beats;

    if (first_beat >= out_idx || next_beat >= out_idx) begin
      fail($sformatf("block gap: result beats %0d and %0d were not both seen", first_beat, next_beat));
      return;
    end
    block_beats = acc_rows * 4;
    cycles      = beat_cycle[next_beat] - beat_cycle[first_beat];
    $display("block %0d to block %0d: %0d cycles between first result beats, %0d expected", first_beat / block_beats,
             next_beat / block_beats, cycles, expected);
    if (cycles != expected) begin
      fail($sformatf("block %0d to block %0d: first result beats %0d and %0d are %0d cycles apart, expected %0d",
                     first_beat / block_beats, next_beat / block_beats, first_beat, next_beat, cycles, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------
  task automatic run_program();
    int          pc;
    logic [7:0]  op;
    logic [23:0] arg_a;
    logic [31:0] arg_b;
    logic [31:0] arg_c;
    logic [31:0] rdata;
    logic        resp;
    int          tries;

    pc = 2;
    forever begin
      if (pc >= PROG_DEPTH) begin
        fail("program runs past its end");
        break;
      end
      op    = prog_mem[pc][95:88];
      arg_a = prog_mem[pc][87:64];
      arg_b = prog_mem[pc][63:32];
      arg_c = prog_mem[pc][31:0];
      prog_line = pc;
      pc    = pc + 1;

      case (op)
        OP_END: begin
          break;
        end

        OP_WRITE: begin
          ahb_write(arg_a[11:0], arg_b, arg_c[0]);
        end

        OP_READ: begin
          ahb_read(arg_a[11:0], rdata);
          if ((rdata & arg_c) !== (arg_b & arg_c)) begin
            fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h under mask 0x%08h (program line %0d)",
                           arg_a[11:0], rdata, arg_b, arg_c, pc - 1));
          end
        end

        OP_ACCESS: begin
          // c[2:0] hsize, c[4] write, c[7] htrans given in c[6:5], c[8] ERROR expected,
          // c[9] hsel low, c[10] address phase held by two foreign wait states,
          // c[11] read data checked against b
          ahb_address(arg_a[11:0], arg_c[4], arg_c[2:0]);
          if (arg_c[7]) begin
            ahb_htrans = arg_c[6:5];
          end
          if (arg_c[9]) begin
            ahb_hsel = 1'b0;
          end
          if (arg_c[10]) begin
            ahb_foreign_wait = 1'b1;
            repeat (2) @(posedge fabric_clk);
            bus_skew();
            ahb_foreign_wait = 1'b0;
          end
          ahb_data(arg_c[4] ? arg_b : 32'h0, 1'b0, rdata, resp);
          if (arg_c[11] && resp === 1'b0 && rdata !== arg_b) begin
            fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h (program line %0d)", arg_a[11:0], rdata, arg_b, pc - 1));
          end
          if (resp !== arg_c[8]) begin
            fail($sformatf("transfer at 0x%03h with hsize %0d htrans %0d: response %0d, expected %0d",
                           arg_a[11:0], arg_c[2:0], arg_c[7] ? arg_c[6:5] : 2'b10, resp, arg_c[8]));
          end
          if (resp === 1'b1 && !arg_c[4] && rdata !== 32'h0) begin
            fail($sformatf("ERROR response with hrdata 0x%08h, expected 0", rdata));
          end
        end

        OP_PIPELINE: begin
          // write b to a, with a read of c in the address phase of its data phase
          pipelined_pair(arg_a[11:0], arg_b, arg_c[11:0], prog_mem[pc][63:32], prog_mem[pc][31:0]);
          pc = pc + 1;
        end

        OP_IDLE: begin
          repeat (int'(arg_a)) @(posedge fabric_clk);
        end

        OP_WAIT_CORE: begin
          repeat (int'(arg_a)) @(posedge core_clk);
          @(posedge fabric_clk);
        end

        OP_POLL: begin
          ahb_poll(arg_a[11:0], arg_b, arg_c);
        end

        OP_PUSH_FILL: begin
          // a[0] pushes at once without waiting for room; c is where the
          // fill ends in the ingress image
          tries = 0;
          while (!arg_a[0]) begin
            ahb_read(REG_LEVELS, rdata);
            if (int'(rdata[3:0]) < QUEUE_DEPTH) break;
            tries = tries + 1;
            if (tries > 200000) begin
              fail("fill queue never has room");
              break;
            end
          end
          ahb_write(REG_FILL_PUSH, arg_b, 1'b0);
          in_pushed = int'(arg_c);
        end

        OP_PUSH_JOB: begin
          tries = 0;
          while (!arg_a[0]) begin
            ahb_read(REG_LEVELS, rdata);
            if (int'(rdata[11:8]) < QUEUE_DEPTH) break;
            tries = tries + 1;
            if (tries > 200000) begin
              fail("job queue never has room");
              break;
            end
          end
          ahb_write(REG_JOB_PUSH, arg_b, 1'b0);
        end

        OP_POP_GROUP: begin
          pop_group(int'(arg_a), pc);
          pc = pc + int'(arg_a);
        end

        OP_WAIT_RESULTS: begin
          while (out_idx < int'(arg_a)) begin
            @(posedge fabric_clk);
          end
        end

        OP_WAIT_INGRESS: begin
          while (in_accepted < int'(arg_a)) begin
            @(posedge fabric_clk);
          end
        end

        OP_INGRESS_LIMIT: begin
          @(negedge core_clk);
          in_limit = int'(arg_a);
          @(posedge fabric_clk);
        end

        OP_INGRESS_GAPS: begin
          @(negedge core_clk);
          in_gap_pct = int'(arg_a);
          @(posedge fabric_clk);
        end

        OP_INGRESS_STOP: begin
          @(negedge core_clk);
          in_stop = 1'b1;
          @(posedge fabric_clk);
        end

        OP_INGRESS_JUMP: begin
          @(negedge core_clk);
          in_jump_idx = int'(arg_a);
          in_jump_req = 1'b1;
          in_stop     = 1'b0;
          @(posedge fabric_clk);
        end

        OP_EGRESS_MODE: begin
          @(negedge core_clk);
          egress_mode   = int'(arg_a);
          egress_param1 = int'(arg_b);
          egress_param2 = int'(arg_c);
          period_count  = 0;
          @(posedge fabric_clk);
        end

        OP_EGRESS_HOLD: begin
          @(negedge core_clk);
          hold_idx    = int'(arg_a);
          hold_cycles = int'(arg_b);
          @(posedge fabric_clk);
        end

        OP_CORE_RESET: begin
          core_reset(int'(arg_a), int'(arg_b), arg_c, prog_mem[pc][63:32]);
          pc = pc + 1;
        end

        OP_FABRIC_RESET: begin
          fabric_reset(int'(arg_a), arg_c[11:0], arg_b, int'(arg_c[31:12]));
        end

        OP_RESULT_ABORT: begin
          @(negedge core_clk);
          abort_mode  = 1'b1;
          abort_limit = int'(arg_a);
          @(posedge fabric_clk);
        end

        OP_RESULT_RESYNC: begin
          @(negedge core_clk);
          abort_mode = 1'b0;
          out_idx    = int'(arg_a);
          prev_offer = 1'b0;
          @(posedge fabric_clk);
        end

        OP_FIGURE_RANGE: begin
          // a figure, b lowest and c highest value in thousandths
          figure_low[arg_a[2:0]]  = int'(arg_b);
          figure_high[arg_a[2:0]] = int'(arg_c);
        end

        OP_FIGURE: begin
          figure(int'(arg_a), int'(arg_b[31:24]), int'(arg_b[23:0]), int'(arg_c));
        end

        OP_BLOCK_GAP: begin
          block_gap(int'(arg_a), int'(arg_b), int'(arg_c));
        end

        OP_PUSH_RESET: begin
          // a address phase from edge K (signed), b descriptor, c[15:0] fall
          // after K in thousandths of a core cycle, c[16] JOB_PUSH. The next
          // line holds its completion word (b) and the fence descriptor (c),
          // the line after it the fence's completion word (b).
          push_around_reset(int'($signed(arg_a)), arg_c[16], int'(arg_c[15:0]), arg_b, prog_mem[pc][63:32],
                            prog_mem[pc][31:0], prog_mem[pc + 1][63:32]);
          pc = pc + 2;
        end

        OP_WAIT_IRQ: begin
          tries = 0;
          while (irq !== arg_a[0]) begin
            @(posedge fabric_clk);
            tries = tries + 1;
            if (tries > int'(arg_b)) begin
              fail($sformatf("irq does not reach %0d within %0d fabric cycles (line %0d)", arg_a[0], arg_b, pc - 1));
              break;
            end
          end
        end

        OP_CHECK_IRQ: begin
          if (irq !== arg_a[0]) begin
            fail($sformatf("irq=%b, expected %0d (line %0d)", irq, arg_a[0], pc - 1));
          end
        end

        OP_QUIET: begin
          repeat (int'(arg_a)) begin
            @(posedge core_clk);
            if (res_out_valid !== 1'b0) begin
              fail("result beat offered where no job may run");
              break;
            end
          end
          @(posedge fabric_clk);
        end

        default: begin
          fail($sformatf("unknown program operation 0x%02h at line %0d", op, pc - 1));
          break;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  // A run takes one case, or several separated by commas, each from a reset
  // of both domains. The clocks start once, so every case of a run must ask
  // for the same fabric_clk phase.
  task automatic load_case(input string name, output int phase_permille);
    string base;

    for (int i = 0; i < PROG_DEPTH; i++) begin
      prog_mem[i] = '0;
    end
    base = {"tests/cases/", name};
    $readmemh({base, "_prog.hex"}, prog_mem);
    $readmemh({base, "_in.hex"}, in_mem);
    $readmemh({base, "_out.hex"}, out_mem);

    if (prog_mem[0][95:88] !== OP_HEADER || prog_mem[1][95:88] !== OP_COUNTS) begin
      $display("BENCH FAIL %s: cannot read tests/cases/%s_prog.hex", name, name);
      $finish;
    end
    test_name       = name;
    acc_rows        = int'(prog_mem[0][87:64]);
    watchdog_cycles = int'(prog_mem[0][63:32]);
    phase_permille  = int'(prog_mem[0][31:0]);
    in_count        = int'(prog_mem[1][63:32]);
    out_count       = int'(prog_mem[1][31:0]);
    $display("test %s: core_clk %0.3f ns, fabric_clk %0.3f ns, %0d ingress beats, %0d result beats, ACC_ROWS %0d",
             test_name, core_period, fabric_period, in_count, out_count, acc_rows);
  endtask

  // Driver and monitor state back to its start, in the middle of a core cycle
  task automatic clear_state();
    @(negedge core_clk);
    in_idx          = 0;
    in_limit        = 0;
    in_accepted     = 0;
    in_gap_pct      = 0;
    in_stop         = 1'b0;
    in_jump_req     = 1'b0;
    in_pushed       = 0;
    dma_in_valid_r  = 1'b0;
    out_idx         = 0;
    abort_mode      = 1'b0;
    egress_mode     = 0;
    egress_param1   = 100;
    egress_param2   = 0;
    stretch_left    = 0;
    period_count    = 0;
    hold_idx        = -1;
    hold_left       = 0;
    prev_offer      = 1'b0;
    flush_window    = 1'b0;
    cpl_popped      = 0;
    figure_low      = '{default: 0};
    figure_high     = '{default: 0};
    case_start      = core_cycle;
  endtask

  task automatic reset_both();
    repeat (12) @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n   = 1'b1;
    release_time = $realtime;
    checks_on    = 1'b1;
    @(posedge fabric_clk);
  endtask

  initial begin
    string names;
    string run_names;
    string name;
    int    phase_permille;
    int    first_phase;
    int    case_errors;
    int    cases;

    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", names)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fabric_period = 2.0 * core_period;
    void'($urandom(seed));

    run_names = names;
    cases     = 0;
    names     = {names, ","};
    while (names.len() > 0) begin
      name  = "";
      for (int i = 0; i < names.len(); i++) begin
        if (names[i] == ",") begin
          name  = names.substr(0, i - 1);
          names = names.substr(i + 1, names.len() - 1);
          break;
        end
      end
      if (name == "") begin
        break;
      end
      load_case(name, phase_permille);

      // Both resets, the first time with the clocks starting
      if (cases == 0) begin
        first_phase  = phase_permille;
        fabric_phase = core_period * real'(phase_permille) / 1000.0;
        clocks_on    = 1'b1;
      end else begin
        if (phase_permille != first_phase) begin
          fail($sformatf("fabric_clk phase %0d permille, but the run started with %0d", phase_permille, first_phase));
        end
        checks_on = 1'b0;
        @(posedge fabric_clk);
        #(fabric_period * 0.3);
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
        clear_state();
      end
      reset_both();

      case_errors = errors;
      run_program();
      if (!abort_mode && out_idx != out_count) begin
        fail($sformatf("%0d of %0d result beats seen", out_idx, out_count));
      end
      $display("test %s: %0d errors", test_name, errors - case_errors);
      cases = cases + 1;
    end

    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_names, errors);
    end
    $finish;
  end

endmodule
