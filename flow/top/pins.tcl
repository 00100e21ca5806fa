# ----------------------------------------------------------------------------
# pins.tcl  Top pins: streams west, scan east, clock north
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl

set build_dir $::env(BUILD_DIR)
open_stage $build_dir/2_floorplan.odb $::env(SDC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins stand on the tracks of their layer, at an even pitch along [low, high]
# with four empty slots between groups, ordered from north to south.
proc place_edge_groups {groups side layers low high} {
  global block dbu die
  set track_offset [dict create M4 0.012 M6 0.016]
  set track_pitch  [dict create M4 0.048 M6 0.064]
  set pin_width    [dict create M4 0.024 M6 0.032]
  set group_gap    4

  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + $group_gap * ([llength $groups] - 1)}]
  set pitch [expr {($high - $low) / ($slots - 1)}]
  if {$side eq "west"} {
    set x 0.1
  } else {
    set x [expr {[$die xMax] / double($dbu) - 0.1}]
  }

  set slot 0
  foreach group $groups {
    foreach name $group {
      set layer  [lindex $layers [expr {$slot % [llength $layers]}]]
      set offset [dict get $track_offset $layer]
      set step   [dict get $track_pitch $layer]
      set y [expr {$high - $slot * $pitch}]
      set y [expr {$offset + $step * round(($y - $offset) / $step)}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list 0.2 [dict get $pin_width $layer]] -force_to_die_boundary
      incr slot
    }
    incr slot $group_gap
  }
  puts [format "Placed %d pins on the %s edge at a pitch of %.3f um" $count $side $pitch]
  return $count
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# North to south: the AHB-Lite slave and its clock and reset, the DMA
# ingress, core_rst_n at the height where the band starts, and the result
# egress. The ingress lies above the band centre and the egress
# below it, beside the ends of the write and drain spines.
set west_groups [list \
  [concat [port_names ahb_hsel] [port_names ahb_htrans*] [port_names ahb_hwrite] [port_names ahb_hsize*] \
          [port_names ahb_haddr*] [port_names ahb_hready] [port_names ahb_hwdata*]] \
  [concat [port_names ahb_hreadyout] [port_names ahb_hresp] [port_names ahb_hrdata*] [port_names irq]] \
  [concat [port_names fabric_clk] [port_names fabric_rst_n]] \
  [concat [port_names dma_in_valid] [port_names dma_in_last] [port_names dma_in_ready] [port_names dma_in_data*]] \
  [port_names core_rst_n] \
  [concat [port_names res_out_valid] [port_names res_out_last] [port_names res_out_ready] [port_names res_out_data*]]]

set die_top [expr {[$die yMax] / double($dbu)}]
set placed [place_edge_groups $west_groups west {M4} 2.0 [expr {$die_top - 2.0}]]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
# Scan ports face the band, alternately on M4 and M6: north-row tile chains
# above, the test enables and the top's own chains in the middle, south-row
# tile chains below. Tile t = 2k is Nk, tile t = 2k+1 is Sk, and its chains
# are counted on the tile's abstract.
set tile_master [$db findMaster gnn_tile]
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr tile_chains
  }
}
set tiles       16
set top_chains  [expr {[llength [get_ports scan_in*]] - $tiles * $tile_chains}]
if {$tile_chains == 0 || $top_chains <= 0} {
  error "pins: $tile_chains chains a tile and $top_chains top chains"
}

proc chain_pins {first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "scan_in\[$i\]" "scan_out\[$i\]"
  }
  return $names
}

set north_chains {}
set south_chains {}
for {set t 0} {$t < $tiles} {incr t} {
  if {$t % 2 == 0} {
    lappend north_chains {*}[chain_pins [expr {$t * $tile_chains}] $tile_chains]
  } else {
    lappend south_chains {*}[chain_pins [expr {$t * $tile_chains}] $tile_chains]
  }
}
set east_groups [list \
  $north_chains \
  [concat [port_names scan_en] [port_names test_mode] [chain_pins [expr {$tiles * $tile_chains}] $top_chains]] \
  $south_chains]

set tile_height [expr {[[$db findMaster gnn_tile] getHeight] / double($dbu)}]
set band_low    [expr {$tile_height + 1.0}]
set band_high   [expr {$die_top - $tile_height - 1.0}]
incr placed [place_edge_groups $east_groups east {M4 M6} $band_low $band_high]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# core_clk enters on M7 in the channel between tiles N3 and N4, above the
# band centre, where the clock trunk starts (flow/top/clock_trunk.tcl).
set west_strip   60.0
set tile_channel 8.0
set tile_width   [expr {[$tile_master getWidth] / double($dbu)}]
set clock_x      [expr {$west_strip + 4 * ($tile_width + $tile_channel) - $tile_channel / 2.0}]
set clock_x      [expr {0.016 + 0.064 * round(($clock_x - 0.016) / 0.064)}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x [expr {$die_top - 0.1}]] \
  -pin_size {0.032 0.2} -force_to_die_boundary
incr placed

set all_ports [llength [get_ports *]]
if {$placed != $all_ports} {
  error "pins: $placed of $all_ports ports fall in a group"
}

save_stage $build_dir/3_pins.odb
