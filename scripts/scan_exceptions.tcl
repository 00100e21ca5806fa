# ----------------------------------------------------------------------------
# scan_exceptions.tcl  The structure behind the scan ports' multicycle paths
# ----------------------------------------------------------------------------
# Outside shift mode the top's SDC gives the paths from scan_in and to
# scan_out ten cycles for setup (gnn_top.sdc, scan ports). This check
# reads one level's netlist in sta and shows, for the functional mode
# (scan_en and test_mode held low, as the SDC's func mode holds them):
#   se        every scan flop's SE pin and every clock gate's SE pin is 0,
#             so no scan flop takes its scan input and no gate is forced
#             open;
#   scan_in   each scan_in port reaches, through buffers and delay cells
#             only, nothing but SI pins of scan flops, or the scan_in pins
#             of a tile, whose own run of this check covers its inside;
#             with SE at 0 such a path carries no data into any state,
#             so any setup allowance on it is safe;
#   scan_out  each scan_out port is driven, through buffers only, by one
#             scan flop's output or one tile's scan_out pin, so that its
#             only timed arc is the last link of a chain, which the shift
#             mode times at the test period with no exception;
#   tile_en   (top) each tile's scan_en and test_mode pins are 0.
# The scan_out allowance also rests on the test protocol, that the tester
# reads scan_out only while shifting, which no netlist can show; the
# integration notes state it.
#
# LEVEL is gnn_tile or gnn_top; NETLIST the level's netlist; TILE_LIB the
# tile's Liberty view (top only).
set level   $::env(LEVEL)
set netlist $::env(NETLIST)
if {$level ni {gnn_tile gnn_top}} {
  error "scan_exceptions: LEVEL $level unknown"
}
if {![file exists $netlist]} {
  error "scan_exceptions: NETLIST $netlist names no file"
}

source [file join [file dirname [info script]] asap7_cells.tcl]
read_asap7_cells SS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {$level eq "gnn_top"} {
  if {![info exists ::env(TILE_LIB)] || ![file exists $::env(TILE_LIB)]} {
    error "scan_exceptions: TILE_LIB names no file"
  }
  read_liberty $::env(TILE_LIB)
}
read_verilog $netlist
link_design $level

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}
proc pin_port_name {pin} {
  return [get_property $pin lib_pin_name]
}
# The net of a port carries the port's name in a flat netlist
proc port_net {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    error "scan_exceptions: no net named after port [get_full_name $port]"
  }
  return $net
}
# Buffers and delay cells pass the chain's data unchanged
proc is_buffer {reference} {
  return [regexp {^(BUF|HB)} $reference]
}
proc is_scan_flop {reference} {
  return [string match SDFH* $reference]
}

set failures 0
proc verdict {ok item text} {
  if {$ok} {
    puts [format "pass  %-32s %s" $item $text]
  } else {
    puts [format "FAIL  %-32s %s" $item $text]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# SE pins
# ----------------------------------------------------------------------------
set se_pins 0
set se_bad  {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![is_scan_flop $reference] && ![string match ICG* $reference]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  if {[llength $pin] != 1} {
    lappend se_bad "[get_full_name $cell] (no SE pin)"
    continue
  }
  incr se_pins
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne "0"} {
    lappend se_bad "[get_full_name $pin] at $value"
  }
}
verdict [expr {$se_pins > 0 && [llength $se_bad] == 0}] $level/se \
  "[expr {$se_pins - [llength $se_bad]}] of $se_pins SE pins at 0 with scan_en and test_mode low[expr {[llength $se_bad] ? ", first: [lindex $se_bad 0]" : ""}]"

# ----------------------------------------------------------------------------
# scan_in fan-out
# ----------------------------------------------------------------------------
set in_ports 0
set in_bad   {}
set si_pins  0
foreach port [get_ports scan_in*] {
  incr in_ports
  set pending [list [port_net $port]]
  set seen    {}
  set reached 0
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[get_full_name $net] in $seen} {
      continue
    }
    lappend seen [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set reference [ref_of $pin]
      set name      [pin_port_name $pin]
      if {[is_buffer $reference]} {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] == 1} {
            lappend pending $next
          }
        }
      } elseif {[is_scan_flop $reference] && $name eq "SI"} {
        incr reached
        incr si_pins
      } elseif {$reference eq "gnn_tile" && [string match scan_in* $name]} {
        incr reached
      } else {
        lappend in_bad "[get_full_name $port] reaches [get_full_name $pin] ($reference)"
      }
    }
  }
  if {$reached == 0} {
    lappend in_bad "[get_full_name $port] reaches no scan input"
  }
}
verdict [expr {$in_ports > 0 && [llength $in_bad] == 0}] $level/scan_in \
  "$in_ports ports reach only SI pins ($si_pins) or tile scan inputs through buffers[expr {[llength $in_bad] ? "; [llength $in_bad] other loads, first: [lindex $in_bad 0]" : ""}]"

# ----------------------------------------------------------------------------
# scan_out drivers
# ----------------------------------------------------------------------------
set out_ports 0
set out_bad   {}
foreach port [get_ports scan_out*] {
  incr out_ports
  set net [port_net $port]
  set found ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      set found "[llength $drivers] drivers on [get_full_name $net]"
      break
    }
    set driver    [lindex $drivers 0]
    set reference [ref_of $driver]
    if {[is_buffer $reference]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set net   [get_nets -quiet -of_objects $input]
      if {[llength $net] != 1} {
        set found "buffer [get_full_name $driver] has no input net"
        break
      }
      continue
    }
    if {([is_scan_flop $reference] && [pin_port_name $driver] in {Q QN}) ||
        ($reference eq "gnn_tile" && [string match scan_out* [pin_port_name $driver]])} {
      set found ok
    } else {
      set found "driven by [get_full_name $driver] ($reference)"
    }
    break
  }
  if {$found ne "ok"} {
    lappend out_bad "[get_full_name $port]: $found"
  }
}
verdict [expr {$out_ports > 0 && [llength $out_bad] == 0}] $level/scan_out \
  "$out_ports ports driven through buffers by one chain flop or tile scan output[expr {[llength $out_bad] ? "; [llength $out_bad] not, first: [lindex $out_bad 0]" : ""}]"

# ----------------------------------------------------------------------------
# Tile test enables (top)
# ----------------------------------------------------------------------------
if {$level eq "gnn_top"} {
  set tile_pins 0
  set tile_bad  {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "gnn_tile"} {
      continue
    }
    foreach name {scan_en test_mode} {
      set pin [get_pins [get_full_name $cell]/$name]
      incr tile_pins
      set value [sta::pin_sim_logic_value $pin]
      if {$value ne "0"} {
        lappend tile_bad "[get_full_name $pin] at $value"
      }
    }
  }
  verdict [expr {$tile_pins == 32 && [llength $tile_bad] == 0}] $level/tile_en \
    "[expr {$tile_pins - [llength $tile_bad]}] of $tile_pins tile scan_en and test_mode pins at 0 (32 expected)[expr {[llength $tile_bad] ? ", first: [lindex $tile_bad 0]" : ""}]"
}

if {$failures > 0} {
  exit 1
}
