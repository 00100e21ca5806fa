// ----------------------------------------------------------------------------
// gnn_sequencer.sv  Job issue, edge pipeline and transform counters
// ----------------------------------------------------------------------------
module gnn_sequencer
  import gnn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      check_rst_n,
  input  logic                      scan_en,

  // Job queue head
  input  logic                      job_valid,
  output logic                      job_ready,
  input  logic [31:0]               job_desc,

  // Half flags
  input  logic [3:0]                half_full,
  output logic                      release_valid,
  output logic [3:0]                release_mask,

  // Edge store reader
  input  logic                      edge_ready,
  output logic                      edge_read,
  output logic                      edge_final,
  input  logic [31:0]               edge_data,

  // Activation bytes from the columns
  input  logic [COLUMNS-1:0][7:0]   activation_value,

  // Issue to the columns
  output logic                      issue_feature_read,
  output logic                      issue_feature_half,
  output logic [7:0]                issue_feature_row,
  output logic                      issue_activation_read,
  output logic [2:0]                issue_activation_column,
  output logic [3:0]                issue_activation_byte,
  output logic                      issue_activation_half,
  output logic [7:0]                issue_activation_row,
  output logic                      issue_weight_read,
  output logic                      issue_weight_half,
  output logic [7:0]                issue_weight_row,
  output logic                      issue_operand_weight,
  output logic                      issue_operand_half,
  output logic                      issue_valid,
  output logic                      issue_xform,
  output logic [ROW_BITS-1:0]       issue_row,
  output logic                      issue_first,
  output logic                      issue_last,
  output logic                      issue_close,
  output logic                      issue_bank,
  output logic [4:0]                issue_shift,
  output logic                      issue_relu,
  output logic [7:0]                issue_scalar,

  // Egress
  output logic                      close_valid,
  output logic                      close_bank,
  output logic                      close_job_last,
  output logic                      close_transform,
  output logic [7:0]                close_tag,
  output logic                      empty_valid,
  output logic [7:0]                empty_tag,
  input  logic                      bank_free,
  input  logic                      bank_free_bank,
  input  logic                      egress_idle,

  output logic                      err_edge_row,
  output logic                      busy
);

  // --------------------------------------------------------------------------
  // Local copy of the datapath reset
  // --------------------------------------------------------------------------
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // CLOSE_SPACING gives two closes at least ACC_ROWS + 10 cycles at the tile
  // input. A transform close acts at the last lane, seven cycles after its
  // input, so it counts eight more.
  localparam logic [5:0] CLOSE_SPACING       = 6'(ACC_ROWS + 9);
  localparam logic [5:0] CLOSE_SPACING_TRANSFORM = 6'(ACC_ROWS + 17);
  localparam logic [3:0] EMPTY_GAP           = 4'd8;
  localparam int         TRANSFORM_DELAY         = 5;
  localparam int         LAUNCH_DEPTH            = TRANSFORM_DELAY + 1;

  // --------------------------------------------------------------------------
  // Job slot
  // --------------------------------------------------------------------------
  logic        slot_valid;
  logic [31:0] slot_desc;
  logic [3:0]  half_full_q;
  logic        bank_free_q;
  logic        bank_free_bank_q;
  logic        egress_idle_q;

  // The slot holds a copy of the queue head. The head is popped only in the
  // cycle after its job starts, so a waiting job still counts in its queue.
  logic slot_load;
  logic pop_pending;
  logic slot_clk;

  assign slot_load = local_rst_n && job_valid && !slot_valid && !pop_pending;
  assign job_ready = pop_pending;

  gnn_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_desc <= job_desc;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      half_full_q   <= '0;
      bank_free_q   <= 1'b0;
      egress_idle_q <= 1'b0;
    end else begin
      half_full_q   <= half_full;
      bank_free_q   <= bank_free;
      egress_idle_q <= egress_idle;
    end
  end

  always_ff @(posedge clk) begin
    bank_free_bank_q <= bank_free_bank;
  end

  // Descriptor fields
  logic        slot_transform;
  logic        slot_feature_half;
  logic        slot_weight_half;
  logic [4:0]  slot_shift;
  logic [11:0] slot_count;

  assign slot_transform    = slot_desc[0];
  assign slot_feature_half = slot_desc[1];
  assign slot_weight_half  = slot_desc[2];
  assign slot_shift        = slot_desc[10:6] > 5'd23 ? 5'd23 : slot_desc[10:6];
  assign slot_count        = slot_desc[22:11];

  // --------------------------------------------------------------------------
  // Job stages
  // --------------------------------------------------------------------------
  // A started job reads its edges or issues its inputs while the job ahead
  // still launches its last ones. Its descriptor waits in the next fields,
  // and the job fields belong to the job that launches.
  logic        aggregation_active;
  logic        transform_active;
  logic        transform_issuing;
  logic        front_valid;
  logic [3:0]  holdoff;
  logic [1:0]  bank_busy;
  logic        close_bank_next;
  logic        job_ready_to_start;
  logic        reads_free;
  logic        issues_free;
  logic        start_empty;
  logic        start_aggregation;
  logic        start_transform;
  logic        start_job;
  logic        back_ending;
  logic        job_switch;
  logic [3:0]  back_release;
  logic [3:0]  release_pending;
  logic [1:0]  release_wait;
  logic [3:0]  releasing;
  logic [3:0]  half_ready;

  typedef struct packed {
    logic       transform;
    logic       feature_half;
    logic       weight_half;
    logic       matrix;
    logic       relu;
    logic       keep;
    logic [4:0] shift;
    logic [7:0] tag;
  } job_fields_t;

  job_fields_t slot_job;
  job_fields_t next_job;
  job_fields_t job;
  logic        issuing_feature_half;

  assign slot_job = {slot_transform, slot_feature_half, slot_weight_half, slot_desc[3], slot_desc[4],
                     slot_desc[5], slot_shift, slot_desc[30:23]};

  always_ff @(posedge clk) begin
    if (start_job) begin
      next_job <= slot_job;
    end
    if (start_transform) begin
      issuing_feature_half <= slot_feature_half;
    end
    if (job_switch) begin
      job <= next_job;
    end
  end

  // --------------------------------------------------------------------------
  // Aggregation: edge read, edge register and skid
  // --------------------------------------------------------------------------
  // An edge that closes its block waits in the edge register until the close
  // spacing has passed and its drain bank is free. The read already in flight
  // when it stops lands in the skid register.
  logic [11:0] edges_left;
  logic        edges_pending;
  logic        last_edge;
  logic        inflight;
  logic        inflight_final;
  logic        current_valid;
  logic [20:0] current_word;
  logic        current_final;
  logic        skid_valid;
  logic [20:0] skid_word;
  logic        skid_final;
  logic [5:0]  close_wait;
  logic        close_wait_active;
  logic        current_close;
  logic        current_in_range;
  logic        blocked;
  logic [2:0]  spacing_wait;
  logic        spacing_wait_active;
  logic        launch_aggregation;
  logic        advance;

  assign current_close      = current_word[20] || current_final;
  assign current_in_range   = current_word[19:16] <= ROW_BITS'(ACC_ROWS - 1);
  assign blocked            = current_valid
                              && (!aggregation_active || spacing_wait_active
                                  || (current_close && (close_wait_active || bank_busy[close_bank_next])));
  assign launch_aggregation = current_valid && !blocked;
  assign advance            = !blocked;

  // Counter flags are kept in flops, because the read decision goes straight
  // to the edge SRAM in the same cycle
  assign edge_read  = edges_pending && edge_ready && !blocked;
  assign edge_final = last_edge;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      inflight      <= 1'b0;
      current_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      inflight <= edge_read;
      if (advance) begin
        current_valid <= skid_valid || inflight;
        skid_valid    <= 1'b0;
      end else if (inflight) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic current_clk;
  logic skid_clk;

  gnn_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  gnn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!advance && inflight),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk) begin
    inflight_final <= edge_final;
  end

  always_ff @(posedge current_clk) begin
    current_word  <= skid_valid ? skid_word : edge_data[20:0];
    current_final <= skid_valid ? skid_final : inflight_final;
  end

  always_ff @(posedge skid_clk) begin
    skid_word  <= edge_data[20:0];
    skid_final <= inflight_final;
  end

  // --------------------------------------------------------------------------
  // Transform: activation issue, delay line and launch queue
  // --------------------------------------------------------------------------
  // The activation byte reaches the centre four cycles after its feature
  // read is issued, so the weight row and tile control of the same input
  // leave the delay line five cycles after that issue.
  logic [7:0]          node;
  logic [7:0]          last_node;
  logic [6:0]          input_index;
  logic [ROW_BITS-1:0] node_row;
  logic                closing_node;
  logic                transform_issue;
  logic [7:0]          west_activation;
  logic [7:0]          east_activation;
  logic [7:0]          centre_activation;

  typedef struct packed {
    logic [6:0]          index;
    logic                first;
    logic                last;
    logic [ROW_BITS-1:0] row;
    logic                close;
    logic                bank;
    logic                final_node;
  } delay_entry_t;

  logic [TRANSFORM_DELAY-1:0] delay_valid;
  delay_entry_t           delay_entry [TRANSFORM_DELAY];
  delay_entry_t           issue_entry;
  delay_entry_t           launch_entry;
  logic [7:0]             launch_activation;
  logic                   launch_valid;
  logic                   launch_transform;

  // A transform behind an aggregation fetches its first inputs while the
  // aggregation still launches, and they wait in the launch queue until the
  // aggregation's last edge has left. On the aggregation's own feature half
  // only the first TRANSFORM_DELAY inputs are fetched early: column 0 holds a
  // copy of those bytes of row 0, so they need no SRAM read.
  logic [2:0] pending_inputs;
  logic       fetch_blocked;

  assign closing_node    = node_row == ROW_BITS'(ACC_ROWS - 1) || node == last_node;
  assign fetch_blocked   = aggregation_active && issuing_feature_half == job.feature_half
                           && !(node == 8'd0 && input_index < 7'(TRANSFORM_DELAY));
  assign transform_issue = transform_issuing && (transform_active || aggregation_active)
                           && 32'(pending_inputs) < LAUNCH_DEPTH && !fetch_blocked
                           && !(issue_entry.close && bank_busy[close_bank_next]);

  assign issue_entry.index      = input_index;
  assign issue_entry.first      = input_index == 7'd0;
  assign issue_entry.last       = input_index == 7'd127;
  assign issue_entry.row        = node_row;
  assign issue_entry.close      = input_index == 7'd127 && closing_node;
  assign issue_entry.bank       = close_bank_next;
  assign issue_entry.final_node = node == last_node;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[TRANSFORM_DELAY-2:0], transform_issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_entry[0] <= issue_entry;
    for (int d = 1; d < TRANSFORM_DELAY; d++) begin
      delay_entry[d] <= delay_entry[d-1];
    end
  end

  // Launch queue, head in entry 0. An input leaves the delay line straight
  // to launch when the queue is empty.
  logic [2:0]   queue_count;
  logic         queue_empty;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_clk;
  delay_entry_t queue_entry      [LAUNCH_DEPTH];
  logic [7:0]   queue_activation [LAUNCH_DEPTH];

  assign queue_empty       = queue_count == 3'd0;
  assign launch_valid      = !queue_empty || delay_valid[TRANSFORM_DELAY-1];
  assign launch_entry      = queue_empty ? delay_entry[TRANSFORM_DELAY-1] : queue_entry[0];
  assign launch_activation = queue_empty ? centre_activation : queue_activation[0];
  assign launch_transform  = launch_valid && !aggregation_active;
  assign queue_push        = delay_valid[TRANSFORM_DELAY-1] && !(queue_empty && launch_transform);
  assign queue_pop         = launch_transform && !queue_empty;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pending_inputs <= '0;
      queue_count    <= '0;
    end else begin
      pending_inputs <= pending_inputs + 3'(transform_issue) - 3'(launch_transform);
      queue_count    <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  gnn_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // A popping queue shifts up by one, and a pushed input lands behind the
  // last entry that stays
  always_ff @(posedge queue_clk) begin
    for (int q = 0; q < LAUNCH_DEPTH; q++) begin
      if (queue_push && q == 32'(queue_count) - 32'(queue_pop)) begin
        queue_entry[q]      <= delay_entry[TRANSFORM_DELAY-1];
        queue_activation[q] <= centre_activation;
      end else if (queue_pop && q < LAUNCH_DEPTH - 1) begin
        queue_entry[q]      <= queue_entry[q+1];
        queue_activation[q] <= queue_activation[q+1];
      end
    end
  end

  // Activation gather, west half and east half of the band, then the centre
  always_ff @(posedge clk) begin
    west_activation   <= activation_value[0] | activation_value[1]
                         | activation_value[2] | activation_value[3];
    east_activation   <= activation_value[4] | activation_value[5]
                         | activation_value[6] | activation_value[7];
    centre_activation <= west_activation | east_activation;
  end

  // --------------------------------------------------------------------------
  // Job and block state
  // --------------------------------------------------------------------------
  logic close_aggregation;
  logic close_transform_launch;
  logic reserve_transform;
  logic last_issue;

  assign close_aggregation      = launch_aggregation && current_close;
  assign close_transform_launch = launch_transform && launch_entry.close;
  assign reserve_transform      = transform_issue && issue_entry.close;
  assign last_issue             = transform_issue && input_index == 7'd127 && node == last_node;

  // A job starts once the stage it needs is free or frees in this cycle, and
  // only on halves that the job ahead will not release. A released half
  // still reads FULL here for three cycles, so it is masked meanwhile.
  assign back_release       = {job.transform && job.weight_half, job.transform && !job.weight_half,
                               job.feature_half, !job.feature_half};
  assign release_pending    = (aggregation_active || transform_active) && !job.keep ? back_release : 4'b0000;
  assign releasing          = release_wait != 2'd0 ? release_mask : 4'b0000;
  assign half_ready         = half_full_q & ~release_pending & ~releasing;
  assign reads_free         = !edges_pending || (edge_read && last_edge);
  assign issues_free        = !transform_issuing || last_issue;
  assign job_ready_to_start = slot_valid && !front_valid && slot_count != 12'd0;

  // A job with no work completes once every earlier result has left
  assign start_empty       = slot_valid && slot_count == 12'd0 && !front_valid
                             && !aggregation_active && !transform_active
                             && bank_busy == 2'b00 && egress_idle_q && holdoff == 4'd0;
  assign start_aggregation = job_ready_to_start && !slot_transform && reads_free
                             && half_ready[{1'b0, slot_feature_half}];
  assign start_transform   = job_ready_to_start && slot_transform && issues_free
                             && half_ready[{1'b0, slot_feature_half}]
                             && half_ready[{1'b1, slot_weight_half}];
  assign start_job         = start_aggregation || start_transform;

  // The launching job ends with its last launch, and the started job moves
  // up then, or at once when nothing launches
  assign back_ending = (launch_aggregation && current_final)
                       || (launch_transform && launch_entry.last && launch_entry.final_node);
  assign job_switch  = front_valid && (back_ending || (!aggregation_active && !transform_active));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slot_valid         <= 1'b0;
      pop_pending        <= 1'b0;
      aggregation_active <= 1'b0;
      transform_active   <= 1'b0;
      transform_issuing  <= 1'b0;
      front_valid        <= 1'b0;
      holdoff            <= '0;
      release_wait       <= '0;
      spacing_wait       <= '0;
      spacing_wait_active <= 1'b0;
      bank_busy          <= '0;
      close_bank_next    <= 1'b0;
      close_wait         <= '0;
      close_wait_active  <= 1'b0;
      edges_left         <= '0;
      edges_pending      <= 1'b0;
      last_edge          <= 1'b0;
      release_valid      <= 1'b0;
      close_valid        <= 1'b0;
      empty_valid        <= 1'b0;
      err_edge_row       <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      close_valid   <= 1'b0;
      empty_valid   <= 1'b0;
      err_edge_row  <= launch_aggregation && !current_in_range;

      if (slot_load) begin
        slot_valid <= 1'b1;
      end else if (start_empty || start_job) begin
        slot_valid <= 1'b0;
      end

      if (start_empty || start_job) begin
        pop_pending <= 1'b1;
      end else if (job_valid) begin
        pop_pending <= 1'b0;
      end

      // Stages
      if (start_job) begin
        front_valid <= 1'b1;
      end else if (job_switch) begin
        front_valid <= 1'b0;
      end

      if (job_switch) begin
        aggregation_active <= !next_job.transform;
        transform_active   <= next_job.transform;
      end else if (back_ending) begin
        aggregation_active <= 1'b0;
        transform_active   <= 1'b0;
      end

      if (release_wait != 2'd0) begin
        release_wait <= release_wait - 2'd1;
      end
      if (back_ending) begin
        release_valid <= !job.keep;
        release_wait  <= job.keep ? 2'd0 : 2'd3;
      end

      // G3 spacing from the last transform launch
      if (launch_transform) begin
        spacing_wait        <= 3'd7;
        spacing_wait_active <= 1'b1;
      end else if (spacing_wait != 3'd0) begin
        spacing_wait        <= spacing_wait - 3'd1;
        spacing_wait_active <= spacing_wait != 3'd1;
      end

      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end

      if (close_wait != 6'd0) begin
        close_wait        <= close_wait - 6'd1;
        close_wait_active <= close_wait != 6'd1;
      end

      if (bank_free_q) begin
        bank_busy[bank_free_bank_q] <= 1'b0;
      end

      // Empty job, spaced from the next one while egress_idle_q catches up
      if (start_empty) begin
        empty_valid <= 1'b1;
        holdoff     <= EMPTY_GAP;
      end

      // Aggregation
      if (edge_read) begin
        edges_left    <= edges_left - 12'd1;
        edges_pending <= !last_edge;
        last_edge     <= edges_left == 12'd2;
      end
      if (start_aggregation) begin
        edges_left    <= slot_count;
        edges_pending <= 1'b1;
        last_edge     <= slot_count == 12'd1;
      end
      if (close_aggregation) begin
        bank_busy[close_bank_next] <= 1'b1;
        close_bank_next            <= !close_bank_next;
        close_wait                 <= CLOSE_SPACING;
        close_wait_active          <= 1'b1;
        close_valid                <= 1'b1;
      end

      // Transform
      if (last_issue) begin
        transform_issuing <= 1'b0;
      end
      if (start_transform) begin
        transform_issuing <= 1'b1;
      end
      if (reserve_transform) begin
        bank_busy[close_bank_next] <= 1'b1;
        close_bank_next            <= !close_bank_next;
      end
      if (close_transform_launch) begin
        close_wait        <= CLOSE_SPACING_TRANSFORM;
        close_wait_active <= 1'b1;
        close_valid       <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_transform) begin
      last_node <= slot_count > 12'd255 ? 8'd255 : 8'(slot_count - 12'd1);
    end
    if (start_transform) begin
      node        <= '0;
      input_index <= '0;
      node_row    <= '0;
    end else if (transform_issue) begin
      input_index <= input_index + 7'd1;
      if (input_index == 7'd127) begin
        node     <= node + 8'd1;
        node_row <= node_row == ROW_BITS'(ACC_ROWS - 1) ? '0 : node_row + ROW_BITS'(1);
      end
    end
  end

  // Egress event payload
  always_ff @(posedge clk) begin
    if (close_aggregation) begin
      close_bank      <= close_bank_next;
      close_job_last  <= current_final;
      close_transform <= 1'b0;
      close_tag       <= job.tag;
    end else if (close_transform_launch) begin
      close_bank      <= launch_entry.bank;
      close_job_last  <= launch_entry.final_node;
      close_transform <= 1'b1;
      close_tag       <= job.tag;
    end
    if (start_empty) begin
      empty_tag <= slot_desc[30:23];
    end
    if (back_ending) begin
      release_mask <= back_release;
    end
  end

  // --------------------------------------------------------------------------
  // Issue bundle
  // --------------------------------------------------------------------------
  // Aggregation launches from the edge register, transform from the delay
  // line output, and the two never overlap because a job launches only after
  // the job ahead has launched its last input.
  assign issue_feature_read      = launch_aggregation;
  assign issue_feature_half      = job.feature_half;
  assign issue_feature_row       = current_word[7:0];
  assign issue_activation_read   = transform_issue;
  assign issue_activation_column = input_index[6:4];
  assign issue_activation_byte   = input_index[3:0];
  assign issue_activation_half   = issuing_feature_half;
  assign issue_activation_row    = node;
  assign issue_weight_read       = launch_transform;
  assign issue_weight_half       = job.weight_half;
  assign issue_weight_row        = {job.matrix, launch_entry.index};
  assign issue_operand_weight    = job.transform;
  assign issue_operand_half      = job.transform ? job.weight_half : job.feature_half;
  assign issue_valid             = launch_transform
                                  || (launch_aggregation && (current_in_range || current_close));
  assign issue_xform             = job.transform;
  assign issue_row               = job.transform ? launch_entry.row : current_word[19:16];
  assign issue_first             = job.transform && launch_entry.first;
  assign issue_last              = job.transform && launch_entry.last;
  assign issue_close             = job.transform ? launch_entry.close : current_close;
  assign issue_bank              = job.transform ? launch_entry.bank : close_bank_next;
  assign issue_shift             = job.shift;
  assign issue_relu              = job.relu;
  assign issue_scalar            = job.transform ? launch_activation : current_word[15:8];

  assign busy = slot_valid || front_valid || aggregation_active || transform_active
                || bank_busy != 2'b00 || current_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // G1 and G3 are checked on the issue bundle, which reaches the tile inputs
  // two cycles later for every column.
  logic [5:0] since_close;
  logic [3:0] since_transform;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      since_close     <= '1;
      since_transform <= '1;
    end else begin
      if (issue_valid && issue_close) begin
        since_close <= '0;
      end else if (since_close != '1) begin
        since_close <= since_close + 6'd1;
      end
      if (issue_valid && issue_xform) begin
        since_transform <= '0;
      end else if (since_transform != '1) begin
        since_transform <= since_transform + 4'd1;
      end
    end
  end

  // The synchronised core reset gates the checks: it is low from power-up
  // while the reset port is, and every other flop starts random.
  always_ff @(posedge clk) begin
    if (check_rst_n && local_rst_n) begin
      close_spacing_g1            : assert (!(issue_valid && issue_close)
                                            || 32'(since_close) + 1 >= ACC_ROWS + 10);
      transform_to_aggregation_g3 : assert (!(issue_valid && !issue_xform) || since_transform >= 4'd7);
      skid_single_entry           : assert (!(skid_valid && inflight));
      launch_one_pass             : assert (!(launch_transform && launch_aggregation));
      launch_queue_bound          : assert (!(queue_push && !queue_pop && 32'(queue_count) == LAUNCH_DEPTH));
    end
  end

endmodule
