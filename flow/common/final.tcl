# ----------------------------------------------------------------------------
# final.tcl  Final database, extracted parasitics and routed paths
# ----------------------------------------------------------------------------
# Sourced after flow/common/asap7.tcl by the final stage of each level, with
# the routed database read.

proc write_final_stage {build_dir stage} {
  global platform_dir asap7_corners

  # The database and the DEF are written ahead of extraction, which drops
  # the router's patches.
  write_db      $build_dir/$stage.odb
  write_def     $build_dir/$stage.def
  write_verilog $build_dir/$stage.v

  # The platform has one set of extraction rules. The SPEF is read back for
  # each corner, since one read leaves the fast corner a few ps off.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner $asap7_corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # Paths and limits
  set paths $build_dir/reports/${stage}_paths.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $paths
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}
