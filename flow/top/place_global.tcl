# ----------------------------------------------------------------------------
# place_global.tcl  Port buffers, timing-driven global placement, scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl

set build_dir $::env(BUILD_DIR)
open_top_stage $build_dir/6_pdn.odb $::env(SDC_FILE)
set_dont_use $dont_use_cells

# One tie cell for each constant input, placed with its load
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# Synthesis buffers go, so that the placer and the resizer buffer from
# positions. No clock tree exists yet, so nothing else is removed.
remove_buffers

# Every switching port gets its own buffer beside the pin
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Without a region the placer pulls the stream, queue and AHB-Lite logic
# 200 to 400 um into the band, towards the spines, and leaves the port
# paths 300 ps short. The region holds those blocks' cells and lets repair
# buffers join them. The sequencer needs none: the edge SRAMs, fixed at the
# band centre, hold the edge store and with it the sequencer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc macro_box {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "place_global: no macro $name"
  }
  return [$inst getBBox]
}

proc make_region {name box_list patterns} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $box_list {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "place_global: region $name has no members"
  }
  puts "Region $name: $members cells"
  return $group
}

# West strip: from the west edge to 2 um short of the first column, full
# height, for the streams, the queues, the AHB-Lite slave, the buffer
# state and the synchronisers, and the buffers of the west ports.
set west_macro [macro_box u_tile_n0]
set west_box [list [$core xMin] [$core yMin] [expr {[$west_macro xMin] - round(2.0 * $dbu)}] [$core yMax]]
set west_group [make_region west_strip [list $west_box] \
  {u_skid/* u_ingress/* u_egress/* u_control/* u_buffer_state/*}]

set west_ports 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] != [$die xMin]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
      $west_group addInst $inst
      incr west_ports
    }
  }
}
puts "Region west_strip: $west_ports port buffers"

# The logic fills a few percent of the free rows, so the target density
# sets how tightly each group packs around its pins and macros. At 0.6 the
# port registers stay within a few tens of microns of their pins and the
# column logic stays in its channels, with room left for repair.
set row_area   0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density 0.60
puts [format "Cells %.0f um2 in %.0f um2 of rows, %.1f %%, placement density %.2f" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}] $density]

global_placement \
  -timing_driven \
  -routability_driven \
  -density $density \
  -skip_io

# ----------------------------------------------------------------------------
# Sequencer at the band centre
# ----------------------------------------------------------------------------
# The placer splits the sequencer, leaving a third of it beside column 0,
# towards its queue and egress links, and the broadcast to column 7 then
# crosses the whole band. A region cannot hold it (the placer diverges on
# a region this narrow), so the sequencer is moved into the rows between
# column 3 and the edge SRAMs, its spread in x scaled into that window so
# that its order is kept; legalisation and repair follow in the next
# stages. The edge store stays where the placer puts it: with its 1,024
# staging flops in the same 18 um window, global routing started with
# 25,500 overflows there and did not converge (P6).
#
# The placer also keeps the sequencer in the upper half of the band, and
# since the launch queue of 1070d8a (1,914 cells) the window's rows
# between 110 and 150 um were full, with the half below nearly empty; P22's
# global route ended with 61 overflows in 28 gcells along the top of that
# block and over the edge SRAMs east of it. A linear scale of its spread
# in y left the cells as crowded, since most of them lay in a narrow range
# at the top of it, so the cells are spread by rank in y instead: evenly
# over the height of the edge SRAMs' stack, in their order.
set edge_box    [macro_box u_edges/u_ea/u_ram]
set edge_top    [macro_box u_edges/u_eb/u_ram]
set west_sram   [macro_box u_col3/u_wb/u_ram]
set window_low  [expr {[$west_sram xMax] + round(2.5 * $dbu)}]
set window_high [expr {[$edge_box xMin] - round(2.5 * $dbu)}]
set window_bottom [expr {min([$edge_box yMin], [$edge_top yMin]) + round(2.5 * $dbu)}]
set window_top    [expr {max([$edge_box yMax], [$edge_top yMax]) - round(2.5 * $dbu)}]

set centre_cells {}
set group_low  1e12
set group_high -1e12
foreach inst [$block getInsts] {
  if {[string match u_sequencer/* [$inst getName]] && ![$inst isFixed]} {
    lassign [$inst getLocation] x y
    lappend centre_cells [list $inst $y]
    set group_low  [expr {min($group_low, $x)}]
    set group_high [expr {max($group_high, $x)}]
  }
}
set centre_cells [lsort -integer -index 1 $centre_cells]
set scale  [expr {double($window_high - $window_low) / max(1, $group_high - $group_low)}]
set pitch  [expr {double($window_top - $window_bottom) / max(1, [llength $centre_cells] - 1)}]
set moved  0
set rank   0
foreach entry $centre_cells {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  set new_x [expr {$window_low + round(($x - $group_low) * $scale)}]
  set new_y [expr {$window_bottom + round($rank * $pitch)}]
  if {abs($new_x - $x) > 1000} {
    incr moved
  }
  $inst setLocation $new_x $new_y
  incr rank
}
puts [format "Centre window %.1f to %.1f um: %d sequencer cells, %d moved, spread %.1f to %.1f um" \
  [expr {$window_low / double($dbu)}] [expr {$window_high / double($dbu)}] [llength $centre_cells] $moved \
  [expr {$group_low / double($dbu)}] [expr {$group_high / double($dbu)}]]
puts [format "Centre window height %.1f to %.1f um: sequencer cells spread evenly by rank" \
  [expr {$window_bottom / double($dbu)}] [expr {$window_top / double($dbu)}]]

# The region has served global placement. It goes now, so that repair
# buffers, which join no group, are legalised where they stand.
set west_region [$west_group getRegion]
odb::dbGroup_destroy $west_group
odb::dbRegion_destroy $west_region

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The tiles' chains reach ports 0 to 287 through the netlist. The top's own
# flops are stitched by position into the twenty chains after them.
set scan_chain_count 20
set scan_port_offset 288
set scan_report      $build_dir/reports/7_scan_chains.txt
source $::env(FLOW_DIR)/common/scan_chains.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build_dir/7_1_place_global.odb
