{
 "top": "gnn_top",
 "files": [
  "rtl/gnn_pkg.sv",
  "rtl/gnn_ahb_slave.sv",
  "rtl/gnn_async_fifo.sv",
  "rtl/gnn_buffer_state.sv",
  "rtl/gnn_clock_gate.sv",
  "rtl/gnn_column.sv",
  "rtl/gnn_control.sv",
  "rtl/gnn_ctrl_core_flush.sv",
  "rtl/gnn_ctrl_fabric_flush.sv",
  "rtl/gnn_edge_store.sv",
  "rtl/gnn_egress.sv",
  "rtl/gnn_ingress.sv",
  "rtl/gnn_reset_sync.sv",
  "rtl/gnn_sequencer.sv",
  "rtl/gnn_skid_buffer.sv",
  "rtl/gnn_sram_256x128.sv",
  "rtl/gnn_sram_256x32.sv",
  "rtl/gnn_sync.sv",
  "rtl/gnn_tile.sv",
  "rtl/gnn_tile_acc_file.sv",
  "rtl/gnn_tile_booth_rows.sv",
  "rtl/gnn_tile_drain_buffer.sv",
  "rtl/gnn_tile_drain_shifter.sv",
  "rtl/gnn_tile_lane.sv",
  "rtl/gnn_tile_multiplier.sv",
  "rtl/gnn_tile_row_control.sv",
  "rtl/gnn_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gnn_top_tb",
  "files": [
   "tb/gnn_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=drain_limits",
   "+test=same_row",
   "+test=short_block",
   "+test=edge_fill",
   "+test=pass_switch",
   "+test=ahb_errors",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=soft_reset",
   "+test=push_reset,job_gaps,transform_same_half,transform_closing_node,transform_held_edge"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gnn_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "gnn_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/constraints/gnn_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_agg_edges_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "DynamiGraph: A Specialized, Runtime-Aware FPGA Overlay for Ultra Low-Latency GNN Inference on Edge Devices"
  ]
 }
}