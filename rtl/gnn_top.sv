// ----------------------------------------------------------------------------
// gnn_top.sv  Sfax-GNN engine: tiles, buffers, sequencer and streams
// ----------------------------------------------------------------------------
module gnn_top
  import gnn_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,

  // DMA ingress
  input  logic                   dma_in_valid,
  output logic                   dma_in_ready,
  input  logic [255:0]           dma_in_data,
  input  logic                   dma_in_last,

  // Result egress
  output logic                   res_out_valid,
  input  logic                   res_out_ready,
  output logic [255:0]           res_out_data,
  output logic                   res_out_last,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Control block
  // --------------------------------------------------------------------------
  logic        fill_valid;
  logic        fill_ready;
  logic [31:0] fill_desc;
  logic        job_valid;
  logic        job_ready;
  logic [31:0] job_desc;
  logic        cpl_valid;
  logic        cpl_ready;
  logic [31:0] cpl_word;
  logic        err_fill_last;
  logic        err_edge_row;
  logic        core_busy;
  logic        engine_flush;
  logic        flush_done;
  logic        core_rst_n_sync;

  gnn_control u_control (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_desc       (fill_desc),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_desc        (job_desc),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_word        (cpl_word),
    .err_fill_last   (err_fill_last),
    .err_edge_row    (err_edge_row),
    .core_busy       (core_busy),
    .engine_flush    (engine_flush),
    .flush_done      (flush_done),
    .core_rst_n_sync (core_rst_n_sync),
    .core_reset_n    ()
  );

  // --------------------------------------------------------------------------
  // Buffer and job state
  // --------------------------------------------------------------------------
  logic        datapath_rst_n;
  logic        set_full;
  logic [1:0]  set_full_half;
  logic        release_valid;
  logic [3:0]  release_mask;
  logic [3:0]  half_full;
  logic        fill_cpl_request;
  logic [31:0] fill_cpl_word;
  logic        fill_cpl_grant;
  logic        job_cpl_request;
  logic [31:0] job_cpl_word;
  logic        job_cpl_grant;
  logic        ingress_busy;
  logic        sequencer_busy;
  logic        egress_busy;

  gnn_buffer_state u_buffer_state (
    .clk              (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .engine_flush     (engine_flush),
    .datapath_rst_n   (datapath_rst_n),
    .flush_done       (flush_done),
    .set_full         (set_full),
    .set_full_half    (set_full_half),
    .release_valid    (release_valid),
    .release_mask     (release_mask),
    .half_full        (half_full),
    .fill_cpl_request (fill_cpl_request),
    .fill_cpl_word    (fill_cpl_word),
    .fill_cpl_grant   (fill_cpl_grant),
    .job_cpl_request  (job_cpl_request),
    .job_cpl_word     (job_cpl_word),
    .job_cpl_grant    (job_cpl_grant),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_word         (cpl_word),
    .ingress_busy     (ingress_busy),
    .sequencer_busy   (sequencer_busy),
    .egress_busy      (egress_busy),
    .core_busy        (core_busy)
  );

  // --------------------------------------------------------------------------
  // DMA ingress
  // --------------------------------------------------------------------------
  // Ready and the result valid are gated by the reset synchroniser output,
  // whose assertion is asynchronous, so no beat moves in the cycle in which
  // core_rst_n falls, and by the flush, so none moves during a soft reset.
  logic         ingress_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_pop;
  logic         spine_valid;
  logic         spine_edge;
  logic         spine_marker;
  logic [1:0]   spine_half;
  logic [7:0]   spine_row;
  logic [1:0]   spine_beat;
  logic         staging_free;

  gnn_skid_buffer u_skid (
    .clk         (core_clk),
    .rst_n       (datapath_rst_n),
    .check_rst_n (core_rst_n_sync),
    .scan_en     (scan_en),
    .in_valid    (dma_in_valid),
    .in_data     (dma_in_data),
    .in_last     (dma_in_last),
    .in_ready    (ingress_ready),
    .out_valid   (beat_valid),
    .out_data    (beat_data),
    .out_last    (beat_last),
    .out_pop     (beat_pop)
  );

  assign dma_in_ready = ingress_ready && core_rst_n_sync && !engine_flush;

  gnn_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (datapath_rst_n),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_desc     (fill_desc),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_pop      (beat_pop),
    .half_full     (half_full),
    .set_full      (set_full),
    .set_full_half (set_full_half),
    .spine_valid   (spine_valid),
    .spine_edge    (spine_edge),
    .spine_marker  (spine_marker),
    .spine_half    (spine_half),
    .spine_row     (spine_row),
    .spine_beat    (spine_beat),
    .staging_free  (staging_free),
    .cpl_request   (fill_cpl_request),
    .cpl_word      (fill_cpl_word),
    .cpl_grant     (fill_cpl_grant),
    .err_fill_last (err_fill_last),
    .busy          (ingress_busy)
  );

  // --------------------------------------------------------------------------
  // Edge store at the band centre
  // --------------------------------------------------------------------------
  logic [COLUMNS-3:0]         write_valid;
  logic [COLUMNS-3:0]         write_edge;
  logic [COLUMNS-3:0]         write_marker;
  logic [COLUMNS-3:0][1:0]    write_half;
  logic [COLUMNS-3:0][7:0]    write_row;
  logic [COLUMNS-3:0][1:0]    write_beat;
  logic [COLUMNS-3:0][127:0]  write_data;
  logic                       edge_ready;
  logic                       edge_read;
  logic                       edge_final;
  logic [31:0]                edge_data;
  logic                       edges_busy;

  // Edge beats leave the write spine at pair 1, the stage nearest the centre
  gnn_edge_store u_edges (
    .clk          (core_clk),
    .rst_n        (datapath_rst_n),
    .check_rst_n  (core_rst_n_sync),
    .scan_en      (scan_en),
    .stage_valid  (write_valid[2] && write_edge[2]),
    .stage_marker (write_marker[2]),
    .stage_data   ({write_data[3], write_data[2]}),
    .stage_free   (staging_free),
    .read_ready   (edge_ready),
    .read_enable  (edge_read),
    .read_final   (edge_final),
    .read_data    (edge_data),
    .busy         (edges_busy)
  );

  // --------------------------------------------------------------------------
  // Sequencer at the band centre
  // --------------------------------------------------------------------------
  logic                       issue_feature_read;
  logic                       issue_feature_half;
  logic [7:0]                 issue_feature_row;
  logic                       issue_activation_read;
  logic [2:0]                 issue_activation_column;
  logic [3:0]                 issue_activation_byte;
  logic                       issue_activation_half;
  logic [7:0]                 issue_activation_row;
  logic                       issue_weight_read;
  logic                       issue_weight_half;
  logic [7:0]                 issue_weight_row;
  logic                       issue_operand_weight;
  logic                       issue_operand_half;
  logic                       issue_valid;
  logic                       issue_xform;
  logic [ROW_BITS-1:0]        issue_row;
  logic                       issue_first;
  logic                       issue_last;
  logic                       issue_close;
  logic                       issue_bank;
  logic [4:0]                 issue_shift;
  logic                       issue_relu;
  logic [7:0]                 issue_scalar;
  logic [COLUMNS-1:0][7:0]    activation_value;
  logic                       close_valid;
  logic                       close_bank;
  logic                       close_job_last;
  logic                       close_transform;
  logic [7:0]                 close_tag;
  logic                       empty_valid;
  logic [7:0]                 empty_tag;
  logic                       bank_free;
  logic                       bank_free_bank;
  logic                       egress_idle;

  gnn_sequencer u_sequencer (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job_desc                (job_desc),
    .half_full               (half_full),
    .release_valid           (release_valid),
    .release_mask            (release_mask),
    .edge_ready              (edge_ready),
    .edge_read               (edge_read),
    .edge_final              (edge_final),
    .edge_data               (edge_data),
    .activation_value        (activation_value),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .close_valid             (close_valid),
    .close_bank              (close_bank),
    .close_job_last          (close_job_last),
    .close_transform         (close_transform),
    .close_tag               (close_tag),
    .empty_valid             (empty_valid),
    .empty_tag               (empty_tag),
    .bank_free               (bank_free),
    .bank_free_bank          (bank_free_bank),
    .egress_idle             (egress_idle),
    .err_edge_row            (err_edge_row),
    .busy                    (sequencer_busy)
  );

  // --------------------------------------------------------------------------
  // Result egress
  // --------------------------------------------------------------------------
  logic                       drain_request_valid;
  logic                       drain_request_bank;
  logic [ROW_BITS-1:0]        drain_request_row;
  logic [COLUMNS-1:0][127:0]  drain;
  logic                       egress_valid;
  logic                       result_busy;

  gnn_egress u_egress (
    .clk             (core_clk),
    .rst_n           (datapath_rst_n),
    .check_rst_n     (core_rst_n_sync),
    .scan_en         (scan_en),
    .close_valid     (close_valid),
    .close_bank      (close_bank),
    .close_job_last  (close_job_last),
    .close_transform (close_transform),
    .close_tag       (close_tag),
    .empty_valid     (empty_valid),
    .empty_tag       (empty_tag),
    .bank_free       (bank_free),
    .bank_free_bank  (bank_free_bank),
    .egress_idle     (egress_idle),
    .request_valid   (drain_request_valid),
    .request_bank    (drain_request_bank),
    .request_row     (drain_request_row),
    .drain_data      ({drain[1], drain[0]}),
    .res_valid       (egress_valid),
    .res_data        (res_out_data),
    .res_last        (res_out_last),
    .res_ready       (res_out_ready),
    .cpl_request     (job_cpl_request),
    .cpl_word        (job_cpl_word),
    .cpl_grant       (job_cpl_grant),
    .busy            (result_busy)
  );

  assign res_out_valid = egress_valid && core_rst_n_sync && !engine_flush;
  assign egress_busy   = result_busy || edges_busy;

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------
  // Column k sits between tiles Nk and Sk. The write spine and the drain
  // request chain run east through the pairs, the drain spine runs west.
  logic [COLUMNS-3:0]                request_valid;
  logic [COLUMNS-3:0]                request_bank;
  logic [COLUMNS-3:0][ROW_BITS-1:0]  request_row;
  logic [COLUMNS-1:0]                tile_rst_n;
  logic [TILES-1:0][63:0]            op_vec;
  logic [COLUMNS-1:0][7:0]           op_scalar;
  logic [COLUMNS-1:0]                ctl_valid;
  logic [COLUMNS-1:0]                ctl_xform;
  logic [COLUMNS-1:0][ROW_BITS-1:0]  ctl_row;
  logic [COLUMNS-1:0]                ctl_first;
  logic [COLUMNS-1:0]                ctl_last;
  logic [COLUMNS-1:0]                ctl_close;
  logic [COLUMNS-1:0]                ctl_bank;
  logic [COLUMNS-1:0][4:0]           ctl_shift;
  logic [COLUMNS-1:0]                ctl_relu;
  logic [COLUMNS-1:0]                drn_rd_en;
  logic [COLUMNS-1:0]                drn_rd_bank;
  logic [COLUMNS-1:0][ROW_BITS-1:0]  drn_rd_row;
  logic [TILES-1:0][63:0]            drn_data;

  gnn_column #(
    .COLUMN (0)
  ) u_col0 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (spine_valid),
    .write_in_edge           (spine_edge),
    .write_in_marker         (spine_marker),
    .write_in_half           (spine_half),
    .write_in_row            (spine_row),
    .write_in_beat           (spine_beat),
    .write_in_data           (beat_data[127:0]),
    .write_out_valid         (write_valid[0]),
    .write_out_edge          (write_edge[0]),
    .write_out_marker        (write_marker[0]),
    .write_out_half          (write_half[0]),
    .write_out_row           (write_row[0]),
    .write_out_beat          (write_beat[0]),
    .write_out_data          (write_data[0]),
    .request_in_valid        (drain_request_valid),
    .request_in_bank         (drain_request_bank),
    .request_in_row          (drain_request_row),
    .request_out_valid       (request_valid[0]),
    .request_out_bank        (request_bank[0]),
    .request_out_row         (request_row[0]),
    .drain_in                (drain[2]),
    .drain_out               (drain[0]),
    .tile_rst_n              (tile_rst_n[0]),
    .op_vec_north            (op_vec[0]),
    .op_vec_south            (op_vec[1]),
    .op_scalar               (op_scalar[0]),
    .ctl_valid               (ctl_valid[0]),
    .ctl_xform               (ctl_xform[0]),
    .ctl_row                 (ctl_row[0]),
    .ctl_first               (ctl_first[0]),
    .ctl_last                (ctl_last[0]),
    .ctl_close               (ctl_close[0]),
    .ctl_bank                (ctl_bank[0]),
    .ctl_shift               (ctl_shift[0]),
    .ctl_relu                (ctl_relu[0]),
    .drn_rd_en               (drn_rd_en[0]),
    .drn_rd_bank             (drn_rd_bank[0]),
    .drn_rd_row              (drn_rd_row[0]),
    .drn_data_north          (drn_data[0]),
    .drn_data_south          (drn_data[1]),
    .activation_value        (activation_value[0])
  );

  gnn_column #(
    .COLUMN (1)
  ) u_col1 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (spine_valid),
    .write_in_edge           (spine_edge),
    .write_in_marker         (spine_marker),
    .write_in_half           (spine_half),
    .write_in_row            (spine_row),
    .write_in_beat           (spine_beat),
    .write_in_data           (beat_data[255:128]),
    .write_out_valid         (write_valid[1]),
    .write_out_edge          (write_edge[1]),
    .write_out_marker        (write_marker[1]),
    .write_out_half          (write_half[1]),
    .write_out_row           (write_row[1]),
    .write_out_beat          (write_beat[1]),
    .write_out_data          (write_data[1]),
    .request_in_valid        (drain_request_valid),
    .request_in_bank         (drain_request_bank),
    .request_in_row          (drain_request_row),
    .request_out_valid       (request_valid[1]),
    .request_out_bank        (request_bank[1]),
    .request_out_row         (request_row[1]),
    .drain_in                (drain[3]),
    .drain_out               (drain[1]),
    .tile_rst_n              (tile_rst_n[1]),
    .op_vec_north            (op_vec[2]),
    .op_vec_south            (op_vec[3]),
    .op_scalar               (op_scalar[1]),
    .ctl_valid               (ctl_valid[1]),
    .ctl_xform               (ctl_xform[1]),
    .ctl_row                 (ctl_row[1]),
    .ctl_first               (ctl_first[1]),
    .ctl_last                (ctl_last[1]),
    .ctl_close               (ctl_close[1]),
    .ctl_bank                (ctl_bank[1]),
    .ctl_shift               (ctl_shift[1]),
    .ctl_relu                (ctl_relu[1]),
    .drn_rd_en               (drn_rd_en[1]),
    .drn_rd_bank             (drn_rd_bank[1]),
    .drn_rd_row              (drn_rd_row[1]),
    .drn_data_north          (drn_data[2]),
    .drn_data_south          (drn_data[3]),
    .activation_value        (activation_value[1])
  );

  gnn_column #(
    .COLUMN (2)
  ) u_col2 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (write_valid[0]),
    .write_in_edge           (write_edge[0]),
    .write_in_marker         (write_marker[0]),
    .write_in_half           (write_half[0]),
    .write_in_row            (write_row[0]),
    .write_in_beat           (write_beat[0]),
    .write_in_data           (write_data[0]),
    .write_out_valid         (write_valid[2]),
    .write_out_edge          (write_edge[2]),
    .write_out_marker        (write_marker[2]),
    .write_out_half          (write_half[2]),
    .write_out_row           (write_row[2]),
    .write_out_beat          (write_beat[2]),
    .write_out_data          (write_data[2]),
    .request_in_valid        (request_valid[0]),
    .request_in_bank         (request_bank[0]),
    .request_in_row          (request_row[0]),
    .request_out_valid       (request_valid[2]),
    .request_out_bank        (request_bank[2]),
    .request_out_row         (request_row[2]),
    .drain_in                (drain[4]),
    .drain_out               (drain[2]),
    .tile_rst_n              (tile_rst_n[2]),
    .op_vec_north            (op_vec[4]),
    .op_vec_south            (op_vec[5]),
    .op_scalar               (op_scalar[2]),
    .ctl_valid               (ctl_valid[2]),
    .ctl_xform               (ctl_xform[2]),
    .ctl_row                 (ctl_row[2]),
    .ctl_first               (ctl_first[2]),
    .ctl_last                (ctl_last[2]),
    .ctl_close               (ctl_close[2]),
    .ctl_bank                (ctl_bank[2]),
    .ctl_shift               (ctl_shift[2]),
    .ctl_relu                (ctl_relu[2]),
    .drn_rd_en               (drn_rd_en[2]),
    .drn_rd_bank             (drn_rd_bank[2]),
    .drn_rd_row              (drn_rd_row[2]),
    .drn_data_north          (drn_data[4]),
    .drn_data_south          (drn_data[5]),
    .activation_value        (activation_value[2])
  );

  gnn_column #(
    .COLUMN (3)
  ) u_col3 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (write_valid[1]),
    .write_in_edge           (write_edge[1]),
    .write_in_marker         (write_marker[1]),
    .write_in_half           (write_half[1]),
    .write_in_row            (write_row[1]),
    .write_in_beat           (write_beat[1]),
    .write_in_data           (write_data[1]),
    .write_out_valid         (write_valid[3]),
    .write_out_edge          (write_edge[3]),
    .write_out_marker        (write_marker[3]),
    .write_out_half          (write_half[3]),
    .write_out_row           (write_row[3]),
    .write_out_beat          (write_beat[3]),
    .write_out_data          (write_data[3]),
    .request_in_valid        (request_valid[1]),
    .request_in_bank         (request_bank[1]),
    .request_in_row          (request_row[1]),
    .request_out_valid       (request_valid[3]),
    .request_out_bank        (request_bank[3]),
    .request_out_row         (request_row[3]),
    .drain_in                (drain[5]),
    .drain_out               (drain[3]),
    .tile_rst_n              (tile_rst_n[3]),
    .op_vec_north            (op_vec[6]),
    .op_vec_south            (op_vec[7]),
    .op_scalar               (op_scalar[3]),
    .ctl_valid               (ctl_valid[3]),
    .ctl_xform               (ctl_xform[3]),
    .ctl_row                 (ctl_row[3]),
    .ctl_first               (ctl_first[3]),
    .ctl_last                (ctl_last[3]),
    .ctl_close               (ctl_close[3]),
    .ctl_bank                (ctl_bank[3]),
    .ctl_shift               (ctl_shift[3]),
    .ctl_relu                (ctl_relu[3]),
    .drn_rd_en               (drn_rd_en[3]),
    .drn_rd_bank             (drn_rd_bank[3]),
    .drn_rd_row              (drn_rd_row[3]),
    .drn_data_north          (drn_data[6]),
    .drn_data_south          (drn_data[7]),
    .activation_value        (activation_value[3])
  );

  gnn_column #(
    .COLUMN (4)
  ) u_col4 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (write_valid[2]),
    .write_in_edge           (write_edge[2]),
    .write_in_marker         (write_marker[2]),
    .write_in_half           (write_half[2]),
    .write_in_row            (write_row[2]),
    .write_in_beat           (write_beat[2]),
    .write_in_data           (write_data[2]),
    .write_out_valid         (write_valid[4]),
    .write_out_edge          (write_edge[4]),
    .write_out_marker        (write_marker[4]),
    .write_out_half          (write_half[4]),
    .write_out_row           (write_row[4]),
    .write_out_beat          (write_beat[4]),
    .write_out_data          (write_data[4]),
    .request_in_valid        (request_valid[2]),
    .request_in_bank         (request_bank[2]),
    .request_in_row          (request_row[2]),
    .request_out_valid       (request_valid[4]),
    .request_out_bank        (request_bank[4]),
    .request_out_row         (request_row[4]),
    .drain_in                (drain[6]),
    .drain_out               (drain[4]),
    .tile_rst_n              (tile_rst_n[4]),
    .op_vec_north            (op_vec[8]),
    .op_vec_south            (op_vec[9]),
    .op_scalar               (op_scalar[4]),
    .ctl_valid               (ctl_valid[4]),
    .ctl_xform               (ctl_xform[4]),
    .ctl_row                 (ctl_row[4]),
    .ctl_first               (ctl_first[4]),
    .ctl_last                (ctl_last[4]),
    .ctl_close               (ctl_close[4]),
    .ctl_bank                (ctl_bank[4]),
    .ctl_shift               (ctl_shift[4]),
    .ctl_relu                (ctl_relu[4]),
    .drn_rd_en               (drn_rd_en[4]),
    .drn_rd_bank             (drn_rd_bank[4]),
    .drn_rd_row              (drn_rd_row[4]),
    .drn_data_north          (drn_data[8]),
    .drn_data_south          (drn_data[9]),
    .activation_value        (activation_value[4])
  );

  gnn_column #(
    .COLUMN (5)
  ) u_col5 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (write_valid[3]),
    .write_in_edge           (write_edge[3]),
    .write_in_marker         (write_marker[3]),
    .write_in_half           (write_half[3]),
    .write_in_row            (write_row[3]),
    .write_in_beat           (write_beat[3]),
    .write_in_data           (write_data[3]),
    .write_out_valid         (write_valid[5]),
    .write_out_edge          (write_edge[5]),
    .write_out_marker        (write_marker[5]),
    .write_out_half          (write_half[5]),
    .write_out_row           (write_row[5]),
    .write_out_beat          (write_beat[5]),
    .write_out_data          (write_data[5]),
    .request_in_valid        (request_valid[3]),
    .request_in_bank         (request_bank[3]),
    .request_in_row          (request_row[3]),
    .request_out_valid       (request_valid[5]),
    .request_out_bank        (request_bank[5]),
    .request_out_row         (request_row[5]),
    .drain_in                (drain[7]),
    .drain_out               (drain[5]),
    .tile_rst_n              (tile_rst_n[5]),
    .op_vec_north            (op_vec[10]),
    .op_vec_south            (op_vec[11]),
    .op_scalar               (op_scalar[5]),
    .ctl_valid               (ctl_valid[5]),
    .ctl_xform               (ctl_xform[5]),
    .ctl_row                 (ctl_row[5]),
    .ctl_first               (ctl_first[5]),
    .ctl_last                (ctl_last[5]),
    .ctl_close               (ctl_close[5]),
    .ctl_bank                (ctl_bank[5]),
    .ctl_shift               (ctl_shift[5]),
    .ctl_relu                (ctl_relu[5]),
    .drn_rd_en               (drn_rd_en[5]),
    .drn_rd_bank             (drn_rd_bank[5]),
    .drn_rd_row              (drn_rd_row[5]),
    .drn_data_north          (drn_data[10]),
    .drn_data_south          (drn_data[11]),
    .activation_value        (activation_value[5])
  );

  gnn_column #(
    .COLUMN (6)
  ) u_col6 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (write_valid[4]),
    .write_in_edge           (write_edge[4]),
    .write_in_marker         (write_marker[4]),
    .write_in_half           (write_half[4]),
    .write_in_row            (write_row[4]),
    .write_in_beat           (write_beat[4]),
    .write_in_data           (write_data[4]),
    .write_out_valid         (),
    .write_out_edge          (),
    .write_out_marker        (),
    .write_out_half          (),
    .write_out_row           (),
    .write_out_beat          (),
    .write_out_data          (),
    .request_in_valid        (request_valid[4]),
    .request_in_bank         (request_bank[4]),
    .request_in_row          (request_row[4]),
    .request_out_valid       (),
    .request_out_bank        (),
    .request_out_row         (),
    .drain_in                ('0),
    .drain_out               (drain[6]),
    .tile_rst_n              (tile_rst_n[6]),
    .op_vec_north            (op_vec[12]),
    .op_vec_south            (op_vec[13]),
    .op_scalar               (op_scalar[6]),
    .ctl_valid               (ctl_valid[6]),
    .ctl_xform               (ctl_xform[6]),
    .ctl_row                 (ctl_row[6]),
    .ctl_first               (ctl_first[6]),
    .ctl_last                (ctl_last[6]),
    .ctl_close               (ctl_close[6]),
    .ctl_bank                (ctl_bank[6]),
    .ctl_shift               (ctl_shift[6]),
    .ctl_relu                (ctl_relu[6]),
    .drn_rd_en               (drn_rd_en[6]),
    .drn_rd_bank             (drn_rd_bank[6]),
    .drn_rd_row              (drn_rd_row[6]),
    .drn_data_north          (drn_data[12]),
    .drn_data_south          (drn_data[13]),
    .activation_value        (activation_value[6])
  );

  gnn_column #(
    .COLUMN (7)
  ) u_col7 (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .check_rst_n             (core_rst_n_sync),
    .scan_en                 (scan_en),
    .issue_feature_read      (issue_feature_read),
    .issue_feature_half      (issue_feature_half),
    .issue_feature_row       (issue_feature_row),
    .issue_activation_read   (issue_activation_read),
    .issue_activation_column (issue_activation_column),
    .issue_activation_byte   (issue_activation_byte),
    .issue_activation_half   (issue_activation_half),
    .issue_activation_row    (issue_activation_row),
    .issue_weight_read       (issue_weight_read),
    .issue_weight_half       (issue_weight_half),
    .issue_weight_row        (issue_weight_row),
    .issue_operand_weight    (issue_operand_weight),
    .issue_operand_half      (issue_operand_half),
    .issue_valid             (issue_valid),
    .issue_xform             (issue_xform),
    .issue_row               (issue_row),
    .issue_first             (issue_first),
    .issue_last              (issue_last),
    .issue_close             (issue_close),
    .issue_bank              (issue_bank),
    .issue_shift             (issue_shift),
    .issue_relu              (issue_relu),
    .issue_scalar            (issue_scalar),
    .write_in_valid          (write_valid[5]),
    .write_in_edge           (write_edge[5]),
    .write_in_marker         (write_marker[5]),
    .write_in_half           (write_half[5]),
    .write_in_row            (write_row[5]),
    .write_in_beat           (write_beat[5]),
    .write_in_data           (write_data[5]),
    .write_out_valid         (),
    .write_out_edge          (),
    .write_out_marker        (),
    .write_out_half          (),
    .write_out_row           (),
    .write_out_beat          (),
    .write_out_data          (),
    .request_in_valid        (request_valid[5]),
    .request_in_bank         (request_bank[5]),
    .request_in_row          (request_row[5]),
    .request_out_valid       (),
    .request_out_bank        (),
    .request_out_row         (),
    .drain_in                ('0),
    .drain_out               (drain[7]),
    .tile_rst_n              (tile_rst_n[7]),
    .op_vec_north            (op_vec[14]),
    .op_vec_south            (op_vec[15]),
    .op_scalar               (op_scalar[7]),
    .ctl_valid               (ctl_valid[7]),
    .ctl_xform               (ctl_xform[7]),
    .ctl_row                 (ctl_row[7]),
    .ctl_first               (ctl_first[7]),
    .ctl_last                (ctl_last[7]),
    .ctl_close               (ctl_close[7]),
    .ctl_bank                (ctl_bank[7]),
    .ctl_shift               (ctl_shift[7]),
    .ctl_relu                (ctl_relu[7]),
    .drn_rd_en               (drn_rd_en[7]),
    .drn_rd_bank             (drn_rd_bank[7]),
    .drn_rd_row              (drn_rd_row[7]),
    .drn_data_north          (drn_data[14]),
    .drn_data_south          (drn_data[15]),
    .activation_value        (activation_value[7])
  );

  // --------------------------------------------------------------------------
  // Tiles, chain c of tile t on scan port 16t + c
  // --------------------------------------------------------------------------
  gnn_tile u_tile_n0 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[0]),
    .op_vec      (op_vec[0]),
    .op_scalar   (op_scalar[0]),
    .ctl_valid   (ctl_valid[0]),
    .ctl_xform   (ctl_xform[0]),
    .ctl_row     (ctl_row[0]),
    .ctl_first   (ctl_first[0]),
    .ctl_last    (ctl_last[0]),
    .ctl_close   (ctl_close[0]),
    .ctl_bank    (ctl_bank[0]),
    .ctl_shift   (ctl_shift[0]),
    .ctl_relu    (ctl_relu[0]),
    .drn_rd_en   (drn_rd_en[0]),
    .drn_rd_bank (drn_rd_bank[0]),
    .drn_rd_row  (drn_rd_row[0]),
    .drn_data    (drn_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0 +: TILE_CHAINS]),
    .scan_out    (scan_out[0 +: TILE_CHAINS])
  );

  gnn_tile u_tile_s0 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[0]),
    .op_vec      (op_vec[1]),
    .op_scalar   (op_scalar[0]),
    .ctl_valid   (ctl_valid[0]),
    .ctl_xform   (ctl_xform[0]),
    .ctl_row     (ctl_row[0]),
    .ctl_first   (ctl_first[0]),
    .ctl_last    (ctl_last[0]),
    .ctl_close   (ctl_close[0]),
    .ctl_bank    (ctl_bank[0]),
    .ctl_shift   (ctl_shift[0]),
    .ctl_relu    (ctl_relu[0]),
    .drn_rd_en   (drn_rd_en[0]),
    .drn_rd_bank (drn_rd_bank[0]),
    .drn_rd_row  (drn_rd_row[0]),
    .drn_data    (drn_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n1 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[1]),
    .op_vec      (op_vec[2]),
    .op_scalar   (op_scalar[1]),
    .ctl_valid   (ctl_valid[1]),
    .ctl_xform   (ctl_xform[1]),
    .ctl_row     (ctl_row[1]),
    .ctl_first   (ctl_first[1]),
    .ctl_last    (ctl_last[1]),
    .ctl_close   (ctl_close[1]),
    .ctl_bank    (ctl_bank[1]),
    .ctl_shift   (ctl_shift[1]),
    .ctl_relu    (ctl_relu[1]),
    .drn_rd_en   (drn_rd_en[1]),
    .drn_rd_bank (drn_rd_bank[1]),
    .drn_rd_row  (drn_rd_row[1]),
    .drn_data    (drn_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[2 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s1 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[1]),
    .op_vec      (op_vec[3]),
    .op_scalar   (op_scalar[1]),
    .ctl_valid   (ctl_valid[1]),
    .ctl_xform   (ctl_xform[1]),
    .ctl_row     (ctl_row[1]),
    .ctl_first   (ctl_first[1]),
    .ctl_last    (ctl_last[1]),
    .ctl_close   (ctl_close[1]),
    .ctl_bank    (ctl_bank[1]),
    .ctl_shift   (ctl_shift[1]),
    .ctl_relu    (ctl_relu[1]),
    .drn_rd_en   (drn_rd_en[1]),
    .drn_rd_bank (drn_rd_bank[1]),
    .drn_rd_row  (drn_rd_row[1]),
    .drn_data    (drn_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[3 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n2 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[2]),
    .op_vec      (op_vec[4]),
    .op_scalar   (op_scalar[2]),
    .ctl_valid   (ctl_valid[2]),
    .ctl_xform   (ctl_xform[2]),
    .ctl_row     (ctl_row[2]),
    .ctl_first   (ctl_first[2]),
    .ctl_last    (ctl_last[2]),
    .ctl_close   (ctl_close[2]),
    .ctl_bank    (ctl_bank[2]),
    .ctl_shift   (ctl_shift[2]),
    .ctl_relu    (ctl_relu[2]),
    .drn_rd_en   (drn_rd_en[2]),
    .drn_rd_bank (drn_rd_bank[2]),
    .drn_rd_row  (drn_rd_row[2]),
    .drn_data    (drn_data[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[4 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s2 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[2]),
    .op_vec      (op_vec[5]),
    .op_scalar   (op_scalar[2]),
    .ctl_valid   (ctl_valid[2]),
    .ctl_xform   (ctl_xform[2]),
    .ctl_row     (ctl_row[2]),
    .ctl_first   (ctl_first[2]),
    .ctl_last    (ctl_last[2]),
    .ctl_close   (ctl_close[2]),
    .ctl_bank    (ctl_bank[2]),
    .ctl_shift   (ctl_shift[2]),
    .ctl_relu    (ctl_relu[2]),
    .drn_rd_en   (drn_rd_en[2]),
    .drn_rd_bank (drn_rd_bank[2]),
    .drn_rd_row  (drn_rd_row[2]),
    .drn_data    (drn_data[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[5 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n3 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[3]),
    .op_vec      (op_vec[6]),
    .op_scalar   (op_scalar[3]),
    .ctl_valid   (ctl_valid[3]),
    .ctl_xform   (ctl_xform[3]),
    .ctl_row     (ctl_row[3]),
    .ctl_first   (ctl_first[3]),
    .ctl_last    (ctl_last[3]),
    .ctl_close   (ctl_close[3]),
    .ctl_bank    (ctl_bank[3]),
    .ctl_shift   (ctl_shift[3]),
    .ctl_relu    (ctl_relu[3]),
    .drn_rd_en   (drn_rd_en[3]),
    .drn_rd_bank (drn_rd_bank[3]),
    .drn_rd_row  (drn_rd_row[3]),
    .drn_data    (drn_data[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[6 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[6 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s3 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[3]),
    .op_vec      (op_vec[7]),
    .op_scalar   (op_scalar[3]),
    .ctl_valid   (ctl_valid[3]),
    .ctl_xform   (ctl_xform[3]),
    .ctl_row     (ctl_row[3]),
    .ctl_first   (ctl_first[3]),
    .ctl_last    (ctl_last[3]),
    .ctl_close   (ctl_close[3]),
    .ctl_bank    (ctl_bank[3]),
    .ctl_shift   (ctl_shift[3]),
    .ctl_relu    (ctl_relu[3]),
    .drn_rd_en   (drn_rd_en[3]),
    .drn_rd_bank (drn_rd_bank[3]),
    .drn_rd_row  (drn_rd_row[3]),
    .drn_data    (drn_data[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[7 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n4 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[4]),
    .op_vec      (op_vec[8]),
    .op_scalar   (op_scalar[4]),
    .ctl_valid   (ctl_valid[4]),
    .ctl_xform   (ctl_xform[4]),
    .ctl_row     (ctl_row[4]),
    .ctl_first   (ctl_first[4]),
    .ctl_last    (ctl_last[4]),
    .ctl_close   (ctl_close[4]),
    .ctl_bank    (ctl_bank[4]),
    .ctl_shift   (ctl_shift[4]),
    .ctl_relu    (ctl_relu[4]),
    .drn_rd_en   (drn_rd_en[4]),
    .drn_rd_bank (drn_rd_bank[4]),
    .drn_rd_row  (drn_rd_row[4]),
    .drn_data    (drn_data[8]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[8 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s4 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[4]),
    .op_vec      (op_vec[9]),
    .op_scalar   (op_scalar[4]),
    .ctl_valid   (ctl_valid[4]),
    .ctl_xform   (ctl_xform[4]),
    .ctl_row     (ctl_row[4]),
    .ctl_first   (ctl_first[4]),
    .ctl_last    (ctl_last[4]),
    .ctl_close   (ctl_close[4]),
    .ctl_bank    (ctl_bank[4]),
    .ctl_shift   (ctl_shift[4]),
    .ctl_relu    (ctl_relu[4]),
    .drn_rd_en   (drn_rd_en[4]),
    .drn_rd_bank (drn_rd_bank[4]),
    .drn_rd_row  (drn_rd_row[4]),
    .drn_data    (drn_data[9]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[9 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n5 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[5]),
    .op_vec      (op_vec[10]),
    .op_scalar   (op_scalar[5]),
    .ctl_valid   (ctl_valid[5]),
    .ctl_xform   (ctl_xform[5]),
    .ctl_row     (ctl_row[5]),
    .ctl_first   (ctl_first[5]),
    .ctl_last    (ctl_last[5]),
    .ctl_close   (ctl_close[5]),
    .ctl_bank    (ctl_bank[5]),
    .ctl_shift   (ctl_shift[5]),
    .ctl_relu    (ctl_relu[5]),
    .drn_rd_en   (drn_rd_en[5]),
    .drn_rd_bank (drn_rd_bank[5]),
    .drn_rd_row  (drn_rd_row[5]),
    .drn_data    (drn_data[10]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[10 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[10 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s5 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[5]),
    .op_vec      (op_vec[11]),
    .op_scalar   (op_scalar[5]),
    .ctl_valid   (ctl_valid[5]),
    .ctl_xform   (ctl_xform[5]),
    .ctl_row     (ctl_row[5]),
    .ctl_first   (ctl_first[5]),
    .ctl_last    (ctl_last[5]),
    .ctl_close   (ctl_close[5]),
    .ctl_bank    (ctl_bank[5]),
    .ctl_shift   (ctl_shift[5]),
    .ctl_relu    (ctl_relu[5]),
    .drn_rd_en   (drn_rd_en[5]),
    .drn_rd_bank (drn_rd_bank[5]),
    .drn_rd_row  (drn_rd_row[5]),
    .drn_data    (drn_data[11]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[11 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n6 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[6]),
    .op_vec      (op_vec[12]),
    .op_scalar   (op_scalar[6]),
    .ctl_valid   (ctl_valid[6]),
    .ctl_xform   (ctl_xform[6]),
    .ctl_row     (ctl_row[6]),
    .ctl_first   (ctl_first[6]),
    .ctl_last    (ctl_last[6]),
    .ctl_close   (ctl_close[6]),
    .ctl_bank    (ctl_bank[6]),
    .ctl_shift   (ctl_shift[6]),
    .ctl_relu    (ctl_relu[6]),
    .drn_rd_en   (drn_rd_en[6]),
    .drn_rd_bank (drn_rd_bank[6]),
    .drn_rd_row  (drn_rd_row[6]),
    .drn_data    (drn_data[12]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[12 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[12 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s6 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[6]),
    .op_vec      (op_vec[13]),
    .op_scalar   (op_scalar[6]),
    .ctl_valid   (ctl_valid[6]),
    .ctl_xform   (ctl_xform[6]),
    .ctl_row     (ctl_row[6]),
    .ctl_first   (ctl_first[6]),
    .ctl_last    (ctl_last[6]),
    .ctl_close   (ctl_close[6]),
    .ctl_bank    (ctl_bank[6]),
    .ctl_shift   (ctl_shift[6]),
    .ctl_relu    (ctl_relu[6]),
    .drn_rd_en   (drn_rd_en[6]),
    .drn_rd_bank (drn_rd_bank[6]),
    .drn_rd_row  (drn_rd_row[6]),
    .drn_data    (drn_data[13]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[13 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[13 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_n7 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[7]),
    .op_vec      (op_vec[14]),
    .op_scalar   (op_scalar[7]),
    .ctl_valid   (ctl_valid[7]),
    .ctl_xform   (ctl_xform[7]),
    .ctl_row     (ctl_row[7]),
    .ctl_first   (ctl_first[7]),
    .ctl_last    (ctl_last[7]),
    .ctl_close   (ctl_close[7]),
    .ctl_bank    (ctl_bank[7]),
    .ctl_shift   (ctl_shift[7]),
    .ctl_relu    (ctl_relu[7]),
    .drn_rd_en   (drn_rd_en[7]),
    .drn_rd_bank (drn_rd_bank[7]),
    .drn_rd_row  (drn_rd_row[7]),
    .drn_data    (drn_data[14]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[14 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[14 * TILE_CHAINS +: TILE_CHAINS])
  );

  gnn_tile u_tile_s7 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[7]),
    .op_vec      (op_vec[15]),
    .op_scalar   (op_scalar[7]),
    .ctl_valid   (ctl_valid[7]),
    .ctl_xform   (ctl_xform[7]),
    .ctl_row     (ctl_row[7]),
    .ctl_first   (ctl_first[7]),
    .ctl_last    (ctl_last[7]),
    .ctl_close   (ctl_close[7]),
    .ctl_bank    (ctl_bank[7]),
    .ctl_shift   (ctl_shift[7]),
    .ctl_relu    (ctl_relu[7]),
    .drn_rd_en   (drn_rd_en[7]),
    .drn_rd_bank (drn_rd_bank[7]),
    .drn_rd_row  (drn_rd_row[7]),
    .drn_data    (drn_data[15]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[15 * TILE_CHAINS +: TILE_CHAINS])
  );

  // --------------------------------------------------------------------------
  // Scan chains of the top's own flops, tied low until stitched
  // --------------------------------------------------------------------------
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
