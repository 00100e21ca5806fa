# ----------------------------------------------------------------------------
# tile_clock.tcl  Clock buffers, delay pads and clock arrival
# ----------------------------------------------------------------------------
# Sourced by cts.tcl. The clock steps of the tree stage (trunk, gates,
# SRAMs, long wires) place their buffers, walk the clock network and read
# arrivals through these.

set tile_clock_delay  BUFx4_ASAP7_75t_R

proc tile_clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "tile_clock: no master $name"
  }
  return $master
}

proc tile_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "tile_clock: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# A buffer at a point in dbu, between two nets
proc tile_clock_stage {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [tile_clock_master $master] $name]
  if {$inst eq "NULL"} {
    error "tile_clock: instance $name exists already"
  }
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# One delay buffer in front of an input pin, beside the pin's cell
proc tile_clock_delay_before {iterm name} {
  global tile_clock_delay
  set upstream [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set net [tile_clock_net ${name}_net]
  $iterm disconnect
  $iterm connect $net
  tile_clock_stage $name $tile_clock_delay $x $y $upstream $net
}

# With the slow and fast corners loaded, the late arrival is the slow
# corner's under the SDC's 5% derate. Without the derate it is the mean
# arrival at SS that the clock report gives.
proc tile_clock_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

# Mean arrival at the top's own core_clk registers, SRAMs and tiles left out
proc register_mean_arrival {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference eq "gnn_tile" || [string match fakeram* $reference]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "core_clk"} {
      continue
    }
    set sum [expr {$sum + [tile_clock_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "tile_clock: no core_clk register"
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Walk of the clock network
# ----------------------------------------------------------------------------
# Breadth first from a net, through buffers and, with through_gates, from
# a clock gate's CLK to its GCLK. Buffers whose instance name matches
# skip_buffers are not passed. Returns the nets in the order reached and
# the register clock pins found, as two lists.
proc clock_tree_walk {root_net through_gates {skip_buffers ""}} {
  set nets    {}
  set sinks   {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      set port   [[$term getMTerm] getName]
      if {[string match BUF* $master]} {
        if {$skip_buffers ne "" && [regexp $skip_buffers [$inst getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master] && $port eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && $port eq "CLK"} {
        lappend sinks $term
        continue
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return [list $nets $sinks]
}

# Register clock pins behind a net, through buffers only
proc clock_sinks {net} {
  return [lindex [clock_tree_walk $net 0] 1]
}

# Register clock pins behind a net, through buffers and clock gates
proc clock_sinks_through_gates {net} {
  return [lindex [clock_tree_walk $net 1] 1]
}

# Nets of the clock network below a net, through buffers and clock gates
proc clock_network_nets {root_net} {
  return [lindex [clock_tree_walk $root_net 1] 0]
}

# Timer pin of a database pin, by name
proc timer_pin {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set pin  [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "tile_clock: no timer pin $name"
  }
  return $pin
}
