# ----------------------------------------------------------------------------
# asap7_cells.tcl  The ASAP7 standard cells of one process corner, for sta
# ----------------------------------------------------------------------------
# Sourced by the own timing scripts that run in sta alone, where the flow's
# common set-up (flow/common/asap7.tcl) is not loaded. PROCESS is SS, TT or
# FF; all three flavours are read.
proc read_asap7_cells {process} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
}
