# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off views of a routed block, one corner
# ----------------------------------------------------------------------------
# Sourced by the views stage of each level, with one corner loaded and the
# final database and SPEF read.

# Each view is written to a scratch file and copied under a first line
# that names its generator. An empty view stops the stage.
proc copy_with_header {scratch path header} {
  if {![file exists $scratch] || [file size $scratch] == 0} {
    error "handoff: [file tail $path] was not written or is empty"
  }
  set file [open $scratch]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $header
  puts -nonewline $file $text
  close $file
  file delete $scratch
}

# Each input pin of a Liberty model, the clock's among them, gets a
# max_transition, so that the next level's sign-off holds the edge at the
# pin to what the model and its check arcs were written for
proc limit_input_transition {text slew} {
  set result  {}
  set limited 0
  set input   0
  foreach line [split $text "\n"] {
    # Each pin or bus group states its own direction
    if {[regexp {^\s*(pin|bus)\(} $line]} {
      set input 0
    }
    if {[regexp {^\s*direction\s*:\s*input\s*;} $line]} {
      set input 1
    }
    if {[regexp {^(\s*)capacitance\s*:} $line -> indent] && $input} {
      lappend result "${indent}max_transition : $slew;"
      incr limited
    }
    lappend result $line
  }
  if {$limited == 0} {
    error "handoff: no input pin found to limit"
  }
  return [join $result "\n"]
}

# ----------------------------------------------------------------------------
# Check arcs at the worst edges and with the derates
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside and times the clock port
# with an ideal edge, so the setup and hold arcs that it writes are those
# of the netlist without on-chip variation. T13's slow view read hold at
# the tile's inputs 19.2 to 33.3 ps better than its routed netlist under
# the same constraints (8 to 15 ps at FF), and equal to the netlist's
# figure without derates and with ideal edges (scripts/view_accuracy.tcl;
# run record Tile views against the netlist). Each input pin's arcs are
# moved here by the difference of the netlist's own constraint between the
# model's conditions and the worst that the next level may bring within
# the model's limits: the derates on, the clock edge at the limit for hold
# and ideal for setup, the data edge ideal for hold and at the limit for
# setup.

# Check at an input port for one data edge, from its worst path, as the
# Liberty constraint counts it: relative to the clock pin, whatever the
# port's input delay. For hold (min) that is the required time less the
# data's own delay inside the block, which comes to the port's arrival less
# the slack; for setup (max), the data's delay less the required time, or
# minus the sum of arrival and slack.
proc port_edge_constraint {port edge path_delay clock} {
  set path [lindex [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  return [expr {$path_delay eq "min" ? $start - $slack : -($start + $slack)}]
}

# {{port clock} {hold_rise hold_fall setup_rise setup_fall}} of each signal
# input and each clock that captures from it. A port can have checks
# against two clocks (the top's resets reach registers of both), and each
# clock's checks get their own figures.
proc port_check_constraints {clocks} {
  set constraints [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach clock $clocks {
      set row {}
      foreach path_delay {min max} {
        foreach edge {rise fall} {
          lappend row [port_edge_constraint $port $edge $path_delay $clock]
        }
      }
      dict set constraints [list [get_full_name $port] $clock] $row
    }
  }
  return $constraints
}

# Derates of the model (1.0) or of the SDC (5% each way)
proc set_check_derates {on} {
  set early [expr {$on ? 0.95 : 1.0}]
  set late  [expr {$on ? 1.05 : 1.0}]
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $early $type
    set_timing_derate -late  $late  $type
  }
}

# Amounts in ps to add to each input pin's constraints against each clock:
# {{port clock} {hold_rise hold_fall setup_rise setup_fall}}; a check that
# no path times gets none. The clocks are named after their ports. The
# session's SDC is put back afterwards.
proc check_arc_corrections {clocks input_slew} {
  set limit [expr {$input_slew eq "" ? 0 : $input_slew}]
  set clock_ports [get_ports $clocks]
  set_check_derates 0
  set_input_transition 0 $clock_ports
  set model [port_check_constraints $clocks]
  set_check_derates 1
  set_input_transition -max $limit $clock_ports
  set_input_transition -min 0 $clock_ports
  set worst [port_check_constraints $clocks]
  set_input_transition 0 $clock_ports
  set corrections [dict create]
  dict for {port row} $model {
    set amounts {}
    foreach modelled $row measured [dict get $worst $port] {
      if {$modelled eq "" || $measured eq ""} {
        lappend amounts ""
      } else {
        lappend amounts [expr {$measured - $modelled}]
      }
    }
    dict set corrections $port $amounts
  }
  return $corrections
}

# The Liberty text with each pin's hold_rising and setup_rising values
# moved by its corrections against the timing group's related clock. Bus
# members are written as pins. Every input pin with a correction must be
# found, and each of its checks moved.
proc correct_check_arcs {text corrections} {
  set result  {}
  set pin     ""
  set related ""
  set check   ""
  set moved   0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin   [string map {\\ {}} $name]
      set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related [string trim $name]
    } elseif {[regexp {^\s*timing_type\s*:\s*(hold|setup)_rising\s*;} $line -> kind]} {
      set check $kind
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set check   ""
      set related ""
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      set data_edge $edge
    } elseif {$check ne "" && [dict exists $corrections [list $pin $related]] &&
              [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set index [expr {($check eq "hold" ? 0 : 2) + ($data_edge eq "rise" ? 0 : 1)}]
      set amount [lindex [dict get $corrections [list $pin $related]] $index]
      if {$amount ne ""} {
        set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $amount}]}] {, }]$tail"
        incr moved
      }
    }
    lappend result $line
  }
  set expected 0
  dict for {port amounts} $corrections {
    foreach amount $amounts {
      if {$amount ne ""} {
        incr expected
      }
    }
  }
  if {$moved != $expected} {
    error "handoff: $moved check values moved, $expected corrections computed"
  }
  puts "handoff: $moved check values moved by the netlist's derates and edges"
  return [join $result "\n"]
}

# Summary of the corrections, one line a pin and clock
proc write_corrections {path corrections generator} {
  set file [open $path w]
  puts $file "# Generated by $generator: ps added to each input's hold (rise, fall) and setup (rise, fall) constraints against a clock"
  dict for {key amounts} $corrections {
    puts $file "[join $key { }] [join [lmap amount $amounts {expr {$amount eq {} ? {-} : [format %.1f $amount]}}] { }]"
  }
  close $file
}

# ----------------------------------------------------------------------------
# Liberty and abstract
# ----------------------------------------------------------------------------
proc write_handoff_views {design corner stage views_dir generator {input_slew ""}} {

  # The functional mode of the block's SDC less its set_driving_cell, which
  # write_timing_model would count into every arc through the clock ports
  # and so make hold at the next level look better than it is.
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built  1
  set sdc_in  [open $::env(SDC_FILE)]
  set sdc_out [open $views_dir/${design}_${corner}.sdc w]
  puts $sdc_out "# Generated by $generator from $::env(SDC_FILE), without set_driving_cell"
  set dropped 0
  foreach line [split [read $sdc_in] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $sdc_out $line
  }

  # Given an input slew, setup at the signal inputs is timed with that
  # edge in place of an ideal one, and the model states it as their limit.
  # Hold keeps the ideal edge, which reaches the first cells earliest.
  if {$input_slew ne ""} {
    puts $sdc_out "# Setup at the signal inputs with the slowest edge that the block's own sign-off applies"
    puts $sdc_out "set_input_transition -max $input_slew \[all_inputs -no_clocks\]"
  }
  close $sdc_in
  close $sdc_out
  if {$dropped == 0} {
    error "[file rootname [file tail $generator]]: no set_driving_cell found in $::env(SDC_FILE)"
  }
  read_sdc $views_dir/${design}_${corner}.sdc
  report_worst_slack -max
  report_worst_slack -min

  # Liberty model of this corner. The clocks are propagated, and the model
  # sets the SDC's port delays and derates aside, so every arc counts from
  # the clock pin and carries the block's insertion delay.
  write_timing_model -library_name ${design}_${corner} -cell_name $design $views_dir/scratch.lib
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  set corrections [check_arc_corrections $clocks $input_slew]
  write_corrections $views_dir/${design}_${corner}_check_corrections.txt $corrections $generator
  set file [open $views_dir/scratch.lib]
  set text [correct_check_arcs [read $file] $corrections]
  close $file
  if {$input_slew ne ""} {
    set text [limit_input_transition $text $input_slew]
  }
  set file [open $views_dir/scratch.lib w]
  puts -nonewline $file $text
  close $file
  copy_with_header $views_dir/scratch.lib $views_dir/${design}_${corner}.lib \
    "/* Generated by $generator from $stage.odb and $stage.spef */"

  # Abstract and netlists with the slow corner
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/scratch.lef
    copy_with_header $views_dir/scratch.lef $views_dir/$design.lef \
      "# Generated by $generator from $stage.odb"

    write_verilog $views_dir/scratch.v
    copy_with_header $views_dir/scratch.v $views_dir/$design.v \
      "// Generated by $generator from $stage.odb, without power pins"
    write_verilog -include_pwr_gnd $views_dir/scratch.v
    copy_with_header $views_dir/scratch.v $views_dir/${design}_power.v \
      "// Generated by $generator from $stage.odb, with power pins"
  }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The block's SDC as sign-off reads it, set_driving_cell included, written
# back with every variable and port budget resolved. A port delay then
# counts from the clock port: it holds the budget plus this corner's mean
# register arrival, which the source SDC measures on the loaded layout.
proc write_mode_constraints {design corner mode stage views_dir generator} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built  1
  read_sdc $::env(SDC_FILE)
  report_worst_slack -max
  report_worst_slack -min
  write_sdc -no_timestamp $views_dir/scratch.sdc
  copy_with_header $views_dir/scratch.sdc $views_dir/${design}_${mode}_${corner}.sdc \
    "# Generated by $generator from $::env(SDC_FILE), mode $mode, $corner corner, on $stage.odb and $stage.spef"
}
