// ----------------------------------------------------------------------------
// gnn_column.sv  Band column: buffer SRAMs, spines and tile operands
// ----------------------------------------------------------------------------
module gnn_column
  import gnn_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_rst_n,
  input  logic                scan_en,

  // Issue bundle from the sequencer
  input  logic                issue_feature_read,
  input  logic                issue_feature_half,
  input  logic [7:0]          issue_feature_row,
  input  logic                issue_activation_read,
  input  logic [2:0]          issue_activation_column,
  input  logic [3:0]          issue_activation_byte,
  input  logic                issue_activation_half,
  input  logic [7:0]          issue_activation_row,
  input  logic                issue_weight_read,
  input  logic                issue_weight_half,
  input  logic [7:0]          issue_weight_row,
  input  logic                issue_operand_weight,
  input  logic                issue_operand_half,
  input  logic                issue_valid,
  input  logic                issue_xform,
  input  logic [ROW_BITS-1:0] issue_row,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic                issue_close,
  input  logic                issue_bank,
  input  logic [4:0]          issue_shift,
  input  logic                issue_relu,
  input  logic [7:0]          issue_scalar,

  // Write spine, this column's half of a pair stage
  input  logic                write_in_valid,
  input  logic                write_in_edge,
  input  logic                write_in_marker,
  input  logic [1:0]          write_in_half,
  input  logic [7:0]          write_in_row,
  input  logic [1:0]          write_in_beat,
  input  logic [127:0]        write_in_data,
  output logic                write_out_valid,
  output logic                write_out_edge,
  output logic                write_out_marker,
  output logic [1:0]          write_out_half,
  output logic [7:0]          write_out_row,
  output logic [1:0]          write_out_beat,
  output logic [127:0]        write_out_data,

  // Drain request chain
  input  logic                request_in_valid,
  input  logic                request_in_bank,
  input  logic [ROW_BITS-1:0] request_in_row,
  output logic                request_out_valid,
  output logic                request_out_bank,
  output logic [ROW_BITS-1:0] request_out_row,

  // Drain spine, this column's half of a pair stage
  input  logic [127:0]        drain_in,
  output logic [127:0]        drain_out,

  // Tiles Nk and Sk
  output logic                tile_rst_n,
  output logic [63:0]         op_vec_north,
  output logic [63:0]         op_vec_south,
  output logic [7:0]          op_scalar,
  output logic                ctl_valid,
  output logic                ctl_xform,
  output logic [ROW_BITS-1:0] ctl_row,
  output logic                ctl_first,
  output logic                ctl_last,
  output logic                ctl_close,
  output logic                ctl_bank,
  output logic [4:0]          ctl_shift,
  output logic                ctl_relu,
  output logic                drn_rd_en,
  output logic                drn_rd_bank,
  output logic [ROW_BITS-1:0] drn_rd_row,
  input  logic [63:0]         drn_data_north,
  input  logic [63:0]         drn_data_south,

  // Activation byte towards the centre
  output logic [7:0]          activation_value
);

  localparam int PAIR          = COLUMN / 2;
  localparam int REQUEST_DELAY = 3 - PAIR;

  // The sequencer's transform delay: a transform fetches this many inputs of
  // row 0 while an aggregation still reads the same half
  localparam int EARLY_BYTES   = 5;

  // --------------------------------------------------------------------------
  // Local reset, also the tile reset
  // --------------------------------------------------------------------------
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign tile_rst_n = local_rst_n;

  // --------------------------------------------------------------------------
  // Issue registers (SRAM address and tile control, aggregation cycle 2)
  // --------------------------------------------------------------------------
  logic                activation_this_column;
  logic                issue_any;
  logic                issue_clk;
  logic                feature_read_q;
  logic                activation_read_q;
  logic                activation_copy;
  logic                activation_copy_q;
  logic [1:0]          activation_on_half;
  logic                weight_read_q;
  logic                valid_q;
  logic                feature_half_q;
  logic [7:0]          feature_row_q;
  logic [3:0]          activation_byte_q;
  logic                activation_half_q;
  logic [7:0]          activation_row_q;
  logic                weight_half_q;
  logic [7:0]          weight_row_q;
  logic                operand_weight_q;
  logic                operand_half_q;
  logic                xform_q;
  logic [ROW_BITS-1:0] row_q;
  logic                first_q;
  logic                last_q;
  logic                close_q;
  logic                bank_q;
  logic [4:0]          shift_q;
  logic                relu_q;
  logic [7:0]          scalar_q;

  assign activation_this_column = issue_activation_read && issue_activation_column == 3'(COLUMN);
  assign activation_copy        = COLUMN == 0 && activation_this_column && issue_activation_row == 8'd0
                                  && issue_activation_byte < 4'(EARLY_BYTES);
  assign issue_any              = issue_feature_read || activation_this_column || issue_weight_read
                                  || issue_valid;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      feature_read_q     <= 1'b0;
      activation_read_q  <= 1'b0;
      activation_copy_q  <= 1'b0;
      activation_on_half <= '0;
      weight_read_q     <= 1'b0;
      valid_q           <= 1'b0;
    end else begin
      feature_read_q     <= issue_feature_read;
      activation_read_q  <= activation_this_column && !activation_copy;
      activation_copy_q  <= activation_copy;
      activation_on_half <= {activation_this_column && !activation_copy && issue_activation_half,
                             activation_this_column && !activation_copy && !issue_activation_half};
      weight_read_q     <= issue_weight_read;
      valid_q           <= issue_valid;
    end
  end

  gnn_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    feature_half_q    <= issue_feature_half;
    feature_row_q     <= issue_feature_row;
    activation_byte_q <= issue_activation_byte;
    activation_half_q <= issue_activation_half;
    activation_row_q  <= issue_activation_row;
    weight_half_q     <= issue_weight_half;
    weight_row_q      <= issue_weight_row;
    operand_weight_q  <= issue_operand_weight;
    operand_half_q    <= issue_operand_half;
    xform_q           <= issue_xform;
    row_q             <= issue_row;
    first_q           <= issue_first;
    last_q            <= issue_last;
    close_q           <= issue_close;
    bank_q            <= issue_bank;
    shift_q           <= issue_shift;
    relu_q            <= issue_relu;
    scalar_q          <= issue_scalar;
  end

  // --------------------------------------------------------------------------
  // Write spine stage
  // --------------------------------------------------------------------------
  // Feature and weight beat q stops at pair q. Edge beats stop at pair 1,
  // where the edge store beside the band centre takes them.
  logic write_load;
  logic write_clk;

  assign write_load = write_in_valid && (write_in_edge ? PAIR <= 1 : 32'(write_in_beat) >= PAIR);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_out_valid <= 1'b0;
    end else begin
      write_out_valid <= write_load;
    end
  end

  gnn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_out_edge   <= write_in_edge;
    write_out_marker <= write_in_marker;
    write_out_half   <= write_in_half;
    write_out_row    <= write_in_row;
    write_out_beat   <= write_in_beat;
    write_out_data   <= write_in_data;
  end

  // --------------------------------------------------------------------------
  // Buffer SRAMs (FA, FB, WA, WB)
  // --------------------------------------------------------------------------
  logic [3:0]        ram_write;
  logic [3:0]        ram_read;
  logic [3:0][127:0] ram_data;
  logic [1:0][7:0]   feature_read_row;

  // An aggregation read and a transform's activation read can share a cycle
  // on different halves, when a transform starts behind an aggregation
  for (genvar h = 0; h < 2; h++) begin : g_feature_row
    assign feature_read_row[h] = activation_on_half[h] ? activation_row_q : feature_row_q;
  end

  for (genvar h = 0; h < 4; h++) begin : g_port
    assign ram_write[h] = write_out_valid && !write_out_edge && 32'(write_out_beat) == PAIR
                          && write_out_half == 2'(h);
  end

  assign ram_read[0] = (feature_read_q && !feature_half_q) || activation_on_half[0];
  assign ram_read[1] = (feature_read_q && feature_half_q) || activation_on_half[1];
  assign ram_read[2] = weight_read_q && !weight_half_q;
  assign ram_read[3] = weight_read_q && weight_half_q;

  gnn_sram_256x128 u_fa (
    .clk   (clk),
    .ce    (ram_read[0] || ram_write[0]),
    .we    (ram_write[0]),
    .addr  (ram_write[0] ? write_out_row : feature_read_row[0]),
    .wdata (write_out_data),
    .rdata (ram_data[0])
  );

  gnn_sram_256x128 u_fb (
    .clk   (clk),
    .ce    (ram_read[1] || ram_write[1]),
    .we    (ram_write[1]),
    .addr  (ram_write[1] ? write_out_row : feature_read_row[1]),
    .wdata (write_out_data),
    .rdata (ram_data[1])
  );

  gnn_sram_256x128 u_wa (
    .clk   (clk),
    .ce    (ram_read[2] || ram_write[2]),
    .we    (ram_write[2]),
    .addr  (ram_write[2] ? write_out_row : weight_row_q),
    .wdata (write_out_data),
    .rdata (ram_data[2])
  );

  gnn_sram_256x128 u_wb (
    .clk   (clk),
    .ce    (ram_read[3] || ram_write[3]),
    .we    (ram_write[3]),
    .addr  (ram_write[3] ? write_out_row : weight_row_q),
    .wdata (write_out_data),
    .rdata (ram_data[3])
  );

  // --------------------------------------------------------------------------
  // Tile control registers (aggregation cycle 3, beside the tiles)
  // --------------------------------------------------------------------------
  logic         tile_clk;
  logic [3:0]   operand_select;
  logic [127:0] operand;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ctl_valid <= 1'b0;
    end else begin
      ctl_valid <= valid_q;
    end
  end

  gnn_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    operand_select[0] <= !operand_weight_q && !operand_half_q;
    operand_select[1] <= !operand_weight_q && operand_half_q;
    operand_select[2] <= operand_weight_q && !operand_half_q;
    operand_select[3] <= operand_weight_q && operand_half_q;
    ctl_xform         <= xform_q;
    ctl_row           <= row_q;
    ctl_first         <= first_q;
    ctl_last          <= last_q;
    ctl_close         <= close_q;
    ctl_bank          <= bank_q;
    ctl_shift         <= shift_q;
    ctl_relu          <= relu_q;
    op_scalar         <= scalar_q;
  end

  // Operand vector straight from the SRAM outputs, one-hot select
  always_comb begin
    operand = '0;
    for (int h = 0; h < 4; h++) begin
      operand = operand | (operand_select[h] ? ram_data[h] : 128'd0);
    end
  end

  assign op_vec_north = operand[63:0];
  assign op_vec_south = operand[127:64];

  // --------------------------------------------------------------------------
  // Activation byte (transform)
  // --------------------------------------------------------------------------
  // One-hot pick of half and byte, all zero when this column is not read,
  // so the centre can OR the columns together
  logic [31:0]  activation_pick;
  logic [255:0] feature_data;
  logic [7:0]   activation_byte;

  assign feature_data = {ram_data[1], ram_data[0]};

  always_ff @(posedge clk) begin
    activation_pick <= activation_read_q ? 32'd1 << {activation_half_q, activation_byte_q} : 32'd0;
  end

  always_comb begin
    activation_byte = '0;
    for (int p = 0; p < 32; p++) begin
      activation_byte = activation_byte | (activation_pick[p] ? feature_data[8*p +: 8] : 8'd0);
    end
  end

  // Copy of the first bytes of row 0 of each feature half, written with the
  // row, so that a transform's first inputs need no read of a half that an
  // aggregation still reads
  logic [7:0] copy_byte;

  if (COLUMN == 0) begin : g_copy
    logic [1:0]                    copy_load;
    logic [1:0]                    copy_clk;
    logic [1:0][8*EARLY_BYTES-1:0] copy;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign copy_load[h] = ram_write[h] && write_out_row == 8'd0;

      gnn_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_load[h]),
        .test_enable (scan_en),
        .gated_clk   (copy_clk[h])
      );

      logic [8*EARLY_BYTES-1:0] stored;

      always_ff @(posedge copy_clk[h]) begin
        stored <= write_out_data[8*EARLY_BYTES-1:0];
      end

      assign copy[h] = stored;
    end

    logic [8*EARLY_BYTES-1:0] copy_half;

    assign copy_half = activation_half_q ? copy[1] : copy[0];

    always_ff @(posedge clk) begin
      copy_byte <= activation_copy_q ? copy_half[8*activation_byte_q +: 8] : 8'd0;
    end
  end else begin : g_no_copy
    assign copy_byte = 8'd0;
  end

  always_ff @(posedge clk) begin
    activation_value <= activation_byte | copy_byte;
  end

  // --------------------------------------------------------------------------
  // Drain request chain and tile drain registers
  // --------------------------------------------------------------------------
  // The request reaches every column's drain registers in the same cycle, so
  // all pairs put their beats on the drain spine together and the beats leave
  // the west end in order.
  logic [REQUEST_DELAY+1:0]                request_valid;
  logic [REQUEST_DELAY+1:0]                request_bank;
  logic [REQUEST_DELAY+1:0][ROW_BITS-1:0]  request_row;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[REQUEST_DELAY:0], request_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= {request_bank[REQUEST_DELAY:0], request_in_bank};
    request_row  <= {request_row[REQUEST_DELAY:0], request_in_row};
  end

  assign request_out_valid = request_valid[0];
  assign request_out_bank  = request_bank[0];
  assign request_out_row   = request_row[0];

  assign drn_rd_en   = request_valid[REQUEST_DELAY+1];
  assign drn_rd_bank = request_bank[REQUEST_DELAY+1];
  assign drn_rd_row  = request_row[REQUEST_DELAY+1];

  // --------------------------------------------------------------------------
  // Drain spine stage
  // --------------------------------------------------------------------------
  // The tiles answer a read two cycles after sampling it. From then on the
  // stage passes on the beats of the pairs east of it, one per cycle.
  logic [5:1] inject;
  logic       drain_load;
  logic       drain_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      inject <= '0;
    end else begin
      inject <= {inject[4:1], drn_rd_en};
    end
  end

  assign drain_load = inject[2] || (PAIR <= 2 && inject[3]) || (PAIR <= 1 && inject[4])
                      || (PAIR == 0 && inject[5]);

  gnn_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_out <= inject[2] ? {drn_data_south, drn_data_north} : drain_in;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The synchronised core reset gates the checks: it is low from power-up
  // while the reset port is, and every other flop starts random.
  always_ff @(posedge clk) begin
    if (check_rst_n && local_rst_n) begin
      buffer_read_write_same_cycle : assert ((ram_read & ram_write) == 4'b0000);
      feature_read_one_address     : assert (!(feature_read_q && activation_on_half[feature_half_q]));
    end
  end

endmodule
