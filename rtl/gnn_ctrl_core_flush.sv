// ----------------------------------------------------------------------------
// gnn_ctrl_core_flush.sv  Core-side flush sequence and sticky errors
// ----------------------------------------------------------------------------
module gnn_ctrl_core_flush (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic fabric_reset_seen,
  input  logic flush_request,
  input  logic flush_done,
  input  logic err_fill_last,
  input  logic err_edge_row,
  input  logic core_busy,
  output logic engine_flush,
  output logic flush_acknowledge,
  output logic queue_hold,
  output logic queue_clear,
  output logic fill_last_error,
  output logic edge_row_error,
  output logic core_busy_registered
);

  logic waiting;
  logic flushing;
  logic flush_started;
  logic flushing_next;
  logic acknowledge_next;

  // ----------------------------------------------------------------------------
  // Flush sequence
  // ----------------------------------------------------------------------------
  // After its own reset the core side waits, with its queue side blocked and
  // the engine still flushed, for the flush round that the fabric side starts
  // on seeing the reset.
  // The acknowledge rises at least one cycle after the core pointers were
  // first cleared, so the fabric side sees them cleared before it moves on.
  always_comb begin
    flushing_next    = flushing;
    acknowledge_next = flush_acknowledge;
    if (waiting || (!flushing && !flush_acknowledge)) begin
      flushing_next = flush_request;
    end else if (flushing) begin
      flushing_next    = !(flush_started && flush_done);
      acknowledge_next = flush_started && flush_done;
    end else begin
      acknowledge_next = flush_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      waiting           <= 1'b1;
      flushing          <= 1'b0;
      flush_started     <= 1'b0;
      flush_acknowledge <= 1'b0;
    end else begin
      waiting           <= waiting && !flush_request;
      flushing          <= flushing_next;
      flush_started     <= flushing;
      flush_acknowledge <= acknowledge_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      engine_flush <= 1'b1;
    end else begin
      engine_flush <= fabric_reset_seen || (waiting && !flush_request) || flushing_next;
    end
  end

  // The hold comes from flops alone. The queue pointers and entry gates
  // have no reset, and the core reset asserts between clock edges, so a
  // hold taken straight from it could split a push between them.
  assign queue_hold  = fabric_reset_seen || flush_request || waiting || flushing || flush_acknowledge;
  assign queue_clear = flushing;

  // ----------------------------------------------------------------------------
  // Sticky errors and busy level for the fabric side
  // ----------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || engine_flush) begin
      fill_last_error <= 1'b0;
      edge_row_error  <= 1'b0;
    end else begin
      fill_last_error <= fill_last_error || err_fill_last;
      edge_row_error  <= edge_row_error || err_edge_row;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_busy_registered <= 1'b0;
    end else begin
      core_busy_registered <= core_busy;
    end
  end

endmodule
