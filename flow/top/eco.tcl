# ----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair on the routed top
# ----------------------------------------------------------------------------
# One round: ECO_FROM names the routed stage that is read (11_route by
# default) and ECO_TO the stage that is saved (12_eco). The Makefile runs
# three rounds, each on the one before's routed and extracted database, so
# that the cells that a round inserted are timed with their wires.
# The typical corner is loaded too, where the clock-pin slew is judged
set asap7_corners {slow typical fast}
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(FLOW_DIR)/top/drivers.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/top/grid_markers.tcl

set build_dir $::env(BUILD_DIR)
set eco_from  [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "11_route"}]
set eco_to    [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "12_eco"}]
set eco_log   [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : $eco_to}]
read_db $build_dir/$eco_from.odb
set_top_parasitics
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/top/hold_cells.tcl
unset_dont_use $hold_cells
source $::env(FLOW_DIR)/top/hold_repair.tcl

# One line for the run record: cells added, removed, resized or moved,
# and nets added or routed again, in the log and in reports/STAGE_changes.txt
proc write_change_count {build_dir stage before nets_before rerouted} {
  set block [ord::get_db_block]
  set added   0
  set resized 0
  set moved   0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] location master
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set new_nets 0
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      incr new_nets
    }
  }
  write_change_line $build_dir $stage \
    [format "eco: %s changed %d cells (%d added, %d removed, %d resized, %d moved) and %d nets (%d added, %d routed again)" \
       $stage [expr {$added + $removed + $resized + $moved}] $added $removed $resized $moved \
       [expr {$new_nets + $rerouted}] $new_nets $rerouted]
}

proc write_change_line {build_dir stage line} {
  puts $line
  set file [open $build_dir/reports/${stage}_changes.txt w]
  puts $file $line
  close $file
}

# The point halfway between a driver pin and the centroid of its loads, in um
proc halfway_to_loads {driver loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {($x0 + $sum_x / [llength $loads]) / 2.0 / $dbu}] \
               [expr {($y0 + $sum_y / [llength $loads]) / 2.0 / $dbu}]]
}

# Nets still over the slew or capacitance limit after repair_design, whose
# driver is at its strongest size, get a buffer halfway between the driver
# and their loads' centroid. P12's sign-off found 57 pins over 320 ps at
# SS, the worst the AO221x2 column drivers of the tiles' op_vec pins
# (u_col7/_2340_/Y at 439.4 ps), which have no stronger size and which the
# ECO's repair_design left: it sizes and buffers from its own wire
# estimate, which a routed database with extracted parasitics lacks
# (EST-0027).
proc buffer_slew_nets {buffer_cell} {
  set nets [dict create]
  foreach name [slew_violator_pins] {
    set found ""
    foreach query [list [list get_pins -quiet [string map {[ \\[ ] \\]} $name]] \
                        [list get_pins -quiet $name] [list get_ports -quiet $name]] {
      set found [{*}$query]
      if {[llength $found] == 1} {
        break
      }
    }
    if {[llength $found] != 1 || [catch {get_nets -quiet -of_objects $found} net] || [llength $net] != 1} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set upsized  0
  set buffered 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell   [get_cells -of_objects $driver]
    set master [stronger_master [get_property $cell ref_name]]
    if {$master ne ""} {
      replace_cell $cell $master
      incr upsized
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    insert_buffer -load_pins $loads -buffer_cell $buffer_cell -location [halfway_to_loads $driver $loads] \
      -buffer_name slew_eco_$buffered -net_name slew_eco_net_$buffered
    incr buffered
  }
  puts "eco: [dict size $nets] nets over the slew or capacitance limit, $upsized drivers upsized, $buffered buffered"
  return [expr {$upsized + $buffered}]
}

# ----------------------------------------------------------------------------
# Detailed route in sessions of their own
# ----------------------------------------------------------------------------
# Each try is one session of eco_route.tcl, which reads the database that
# the try before it saved: the router keeps its own copy of the design
# between calls in one session, and wires removed between them stay in it
# (eco_route.tcl gives P20's case). Tries:
# - a stop on DRT-1231 (a kept wire beside a new cell took every access
#   point of a pin; P11: u_col4/activation_pick[8]/SI, P20:
#   u_edges/g_entry[3].data[169]/SE) clears the nets on the cells around
#   the named pins, a second stop every signal wire, and the route runs
#   again from the same database;
# - a route that ends with markers clears the signal nets named in them
#   and runs again from its own database, at most twice. P18's first ECO
#   round stalled at 626 markers, every one on a net that the round had
#   routed again; the router kept moving the same few wires.
# A route that still ends with markers stops the stage once its report is
# written, and its database is saved beside the stage's for inspection.
# The last try writes the stage's database; the caller exits after it.
proc route_eco_sessions {build_dir stage log_stem iterations} {
  set report   $build_dir/reports/${stage}_drc.rpt
  set antennas $build_dir/reports/${stage}_antennas.txt
  set input    $build_dir/${stage}_route_0.odb
  save_stage $input
  set clear        none
  set pin_stops    0
  set marker_tries 0
  for {set try 1} {1} {incr try} {
    set log    $build_dir/logs/${log_stem}_route_$try.log
    set output $build_dir/${stage}_route_$try.odb
    set failed [catch {exec env ECO_ROUTE_IN=$input ECO_ROUTE_OUT=$output ECO_ROUTE_REPORT=$report \
                          ECO_ROUTE_ANTENNAS=$antennas ECO_ROUTE_CLEAR=$clear ROUTE_ITERATIONS=$iterations \
                          openroad -exit -no_init -threads [ord::thread_count] \
                          $::env(FLOW_DIR)/top/eco_route.tcl > $log 2>@1} message]
    set file [open $log]
    set text [read $file]
    close $file
    if {$failed} {
      set pins {}
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
      }
      if {[llength $pins] == 0 || $pin_stops >= 2} {
        error "eco: route try $try failed, see $log: $message"
      }
      incr pin_stops
      if {$pin_stops == 1} {
        set pin_file $build_dir/reports/${stage}_access_pins.txt
        set file [open $pin_file w]
        puts $file [join $pins \n]
        close $file
        set clear [list pins $pin_file]
      } else {
        set clear all
      }
      puts "eco: route try $try stopped on DRT-1231 at [join $pins {, }]; next clearing: [lindex $clear 0]"
      continue
    }
    if {![regexp {eco_route: every net routed (\d)} $text -> routed]} {
      error "eco: route try $try wrote no routing state, see $log"
    }
    set counts {}
    foreach {line count} [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $text] {
      lappend counts $count
    }
    set markers [marker_count $report]
    puts "eco: route try $try (clearing [lindex $clear 0]), [llength $counts] rounds, markers after each: [join $counts {, }]"
    if {$markers == 0} {
      if {!$routed} {
        error "eco: route try $try left some nets unrouted, see $log"
      }
      file rename -force $output $build_dir/$stage.odb
      puts "Saved $build_dir/$stage.odb"
      for {set old 0} {$old < $try} {incr old} {
        file delete -force $build_dir/${stage}_route_$old.odb
      }
      return
    }
    if {$marker_tries >= 2} {
      file rename -force $output $build_dir/${stage}_markers.odb
      error "eco: route ended with $markers markers after [expr {$marker_tries + 1}] tries, see $report"
    }
    incr marker_tries
    set kept $build_dir/reports/${stage}_drc_try$try.rpt
    file copy -force $report $kept
    set clear [list markers $kept]
    set input $output
  }
}

# ECO_REPAIR=0 passes the database through unrepaired, for a pass that
# must reach sign-off before its routed timing is closed.
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair skipped (ECO_REPAIR=0)"
  write_change_line $build_dir $eco_to "eco: $eco_to changed 0 cells and 0 nets, repair skipped"
  save_stage $build_dir/$eco_to.odb
  exit
}

# The routed top is extracted in a session of its own and its SPEF read
# for each corner. Extraction in this session would drop the router's
# patches from the database that this stage saves (P10's detailed route
# here, after an extraction in the session, started from 177,603 markers).
set ::env(EXTRACT_STAGE) $eco_from
if {[catch {exec openroad -exit -no_init -threads 8 $::env(FLOW_DIR)/tile/extract.tcl \
              > $build_dir/logs/${eco_log}_extract.log 2>@1} result]} {
  error "eco: extraction of $eco_from failed: $result"
}
foreach corner $asap7_corners {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage_slack

set block [ord::get_db_block]
set before [cell_snapshot $block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# The incremental global route follows every change from here on, the
# clock buffers of the next steps too, so that their nets get routes
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# The markers that the routed stage left against the grid move their cells
# first (grid_markers.tcl): P20's main route ended with u_sequencer/_0879_
# against a VSS via stack, and its first ECO round routed it again to the
# same marker. The round's repair then times the moved cells.
set grid_report $build_dir/reports/${eco_from}_drc.rpt
if {![file exists $grid_report]} {
  error "eco: no marker report $grid_report of $eco_from"
}
set grid_moved [move_grid_marker_cells $block $grid_report 0]
puts "eco: $grid_moved cells moved off the grid's via stacks"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The clock gate above a net, or "free" for the ungated tree
proc clock_domain {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return other
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return other
    }
  }
}

# Each core_clk leaf net's register pins, every register's offset from the
# mean arrival at each corner in ps, and the clock gate above each net
proc core_clock_leaves {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set nets [dict create]
  set at   [dict create]
  dict for {pin corners} $pins {
    set term [sta::sta_to_db_pin $pin]
    dict set at [$term getId] [dict map {corner time} $corners { expr {1e12 * ($time - [dict get $means $corner])} }]
    dict lappend nets [[$term getNet] getId] $term
  }
  set domain [dict create]
  dict for {id terms} $nets {
    dict set domain $id [clock_domain [[lindex $terms 0] getNet]]
  }
  return [list $pins $nets $at $domain]
}

# The leaf net behind the register's own clock gate, other than its own,
# with a register within reach um, holding fewer than cap moved registers,
# whose registers' mean arrival lies nearest the mean and below bound ps
# at every corner. Returns the net's id and that predicted offset, or an
# empty id.
proc nearest_mean_leaf {term leaves taken reach cap bound} {
  lassign $leaves pins nets at domain
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set own [[$term getNet] getId]
  if {![dict exists $domain $own] || [dict get $domain $own] eq "other"} {
    return [list "" $bound]
  }
  lassign [$term getAvgXY] found x y
  set best  ""
  set error $bound
  dict for {id terms} $nets {
    if {$id == $own || [dict get $domain $id] ne [dict get $domain $own] ||
        ([dict exists $taken $id] && [dict get $taken $id] >= $cap)} {
      continue
    }
    set near 0
    set sums [dict create]
    foreach other $terms {
      lassign [$other getAvgXY] found ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $reach * $dbu} {
        set near 1
      }
      dict for {corner offset} [dict get $at [$other getId]] { dict lappend sums $corner $offset }
    }
    if {!$near} {
      continue
    }
    set predicted 0.0
    dict for {corner values} $sums {
      set predicted [expr {max($predicted, abs([tcl::mathop::+ {*}$values] / [llength $values]))}]
    }
    if {$predicted < $error} {
      set best  $id
      set error $predicted
    }
  }
  return [list $best $error]
}

# A register's clock pin onto another net; both nets lose their wires
proc move_clock_pin {term new} {
  set old [$term getNet]
  foreach net [list $old $new] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $term disconnect
  $term connect $new
  return $old
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# The tree builder sizes no clock gate, and repair_design leaves clock nets
# alone. P10 and P11 left 12 to 16 register clock pins behind one gate
# (u_col0/write_out_marker) at 155 to 170 ps of slew at TT, against 60 ps.
# A register clock pin over 55 ps at TT first moves to a nearby leaf net
# behind the same gate (nearest_mean_leaf); the driver of each net with
# a pin still over it is upsized, ahead of the timing repair, which sees
# the new arrivals.
proc typical_slew {pin} {
  # report_slews writes past with_output_to_variable
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  set slew 0.0
  foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

proc clock_slew_violators {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock == 1" *] {
    # Sign-off judges the registers' clock pins, not the tiles' or the
    # SRAMs' (P12: 11 of 7,287 register pins over 60 ps; the tiles' pins at
    # 66 to 71 ps were not counted), and a buffer ahead of a tile would
    # move its insertion delay
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "gnn_tile" ||
        [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[typical_slew $pin] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# A driver already at its strongest size (P12: 20 pins over the aim
# behind BUFx24 clock wires and trunks and the tiles' BUFx16f taps) gets a
# buffer of its own size for the sinks over the aim, halfway between it
# and their centroid. A driver that also feeds other clock cells gets a
# BUFx12 for those sinks instead of a larger size, since a larger size
# moves its whole branch: the first ECO round of P20 put the port register
# u_col5/write_out_data[14] on the root net of its column's write clock,
# the second upsized that root for it, and the column's write-out
# registers then missed hold by up to 11.9 ps at FF after routing.
proc feeds_clock_cells {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]] > 0} {
        return 1
      }
    }
  }
  return 0
}

# A move comes first because a new or larger buffer needs room, and the
# band centre has none: P20's second round upsized
# clkbuf_leaf_14_clock_htree_tap_3_net_regs to BUFx24 and put five
# sequencer registers behind a new BUFx24, and legalisation moved the
# driver 8.1 um and the new buffer 14.7 um away from where the repair had
# timed them. Those registers came 146 ps late at SS after routing (final
# setup -68.8 ps at SS, hold -34.2 ps at FF). A leaf net takes at most
# clock_cap moved pins, and one of its registers must lie within
# clock_reach um.
set clock_slew_aim 55.0
set clock_target   30.0
set clock_reach    15.0
set clock_cap      3
set clock_upsized  0
set clock_split    0
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers [dict create]
  set cells   [dict create]
  set sinks [clock_slew_violators $clock_slew_aim]
  set leaves [core_clock_leaves]
  set taken  [dict create]
  set moved  0
  foreach pin $sinks {
    set term [sta::sta_to_db_pin $pin]
    if {[dict exists [lindex $leaves 2] [$term getId]]} {
      lassign [nearest_mean_leaf $term $leaves $taken $clock_reach $clock_cap $clock_target] best error
      if {$best ne ""} {
        set old [move_clock_pin $term [[lindex [dict get [lindex $leaves 1] $best] 0] getNet]]
        dict incr taken $best
        puts [format "eco: clock pin %s over %.0f ps at TT, moved from %s to %s (%.1f ps predicted)" \
                [get_full_name $pin] $clock_slew_aim [$old getName] [[$term getNet] getName] $error]
        incr moved
        continue
      }
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict lappend drivers [get_full_name $cell] $pin
      dict set cells [get_full_name $cell] $cell
    }
  }
  set resized 0
  set split   0
  dict for {name pins} $drivers {
    set cell   [dict get $cells $name]
    set master [stronger_master [get_property $cell ref_name]]
    set branch [feeds_clock_cells $cell]
    if {$master ne "" && !$branch} {
      replace_cell $cell $master
      incr resized
      continue
    }
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    lassign [halfway_to_loads $driver $pins] x y
    set buffer clock_eco_${pass}_$split
    insert_buffer -load_pins $pins -buffer_cell [expr {$branch ? "BUFx12_ASAP7_75t_R" : [get_property $cell ref_name]}] \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco: clock driver %s (%s) %s, %d sinks behind %s at (%.1f %.1f)" \
            $name [get_property $cell ref_name] [expr {$branch ? "feeds other clock cells" : "at its strongest"}] \
            [llength $pins] $buffer $x $y]
    incr split
  }
  puts "eco: clock pass $pass, [llength $sinks] register clock pins over $clock_slew_aim ps at TT, $moved moved, [dict size $drivers] drivers, $resized upsized, $split split"
  incr clock_upsized [expr {$moved + $resized + $split}]
  if {$moved + $resized + $split == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 50 ps of the mean
# arrival at every corner. P12's extracted top had nine of them at SS up
# to 97.5 ps late (u_sequencer/east_activation[0], on a leaf that the tree
# builder fed through two repair buffers from a branch 320 um east), where
# the tree stage's estimate had them within 30 ps. A port register more
# than port_aim ps from the mean at some corner moves to the leaf net
# behind the same clock gate (or on the ungated tree, as it is), one of
# whose registers lies within port_reach um of it, whose registers' mean
# arrival lies nearest the mean at every corner; and only where that is
# within port_target ps and at least 10 ps nearer. A leaf takes at most
# port_cap such registers, so that its own slew and arrival stay as they
# were (a first draft at an aim of 30 ps moved 20 of u_egress's output
# registers onto one net). The aim lies under the specification's bound of
# 30 ps, not sign-off's 50: counted as sign-off counts them, 27 of P22's
# 567 port registers were over 30 ps at SS after the tree stage.
set port_aim    28.0
set port_target 22.0
set port_reach  30.0
set port_cap    3

proc port_register_names {} {
  # The test enables reach every scan flop, and the resets have no port
  # budget
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode core_rst_n fabric_rst_n}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach {option ports side} [list -from $inputs endpoint -to [all_outputs] startpoint] {
    foreach path_end [find_timing_paths $option $ports -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end $side]
      if {![get_property $pin is_port]} {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return $names
}

# The offset of largest size over the corners, with its sign
proc signed_worst {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# A late register with no nearer leaf can skip its leaf driver: it moves
# to the net that feeds that buffer, whose arrival lies the buffer's delay
# earlier. P17's last round left two port registers late in this way:
# u_col1/activation_pick[17] (+64.9 ps, a chain head behind the long-wire
# buffer clock_wire_0_43, 52 ps) and u_col3/op_scalar[1] (+58.5 ps, a chain
# tail behind the two buffers after its column's tile gate). The parent
# net must have a pin within twice port_reach, and the prediction adds
# 0.2 ps a um of wire to that pin. The parent net's slew at TT, read at the
# passed buffer's input, must lie 10 ps under the clock-pin slew aim: P20's
# first round moved u_col5/write_out_data[14] onto the root net of its
# column's write clock, the second round found its clock pin over the aim
# there and put it behind a BUFx12 of its own, and sign-off then read it
# 64.8 ps after the mean at SS. Returns the net and the predicted largest
# offset over the corners, or an empty net.
proc parent_net {term pin offsets reach dbu} {
  set leaf   [$term getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return [list "" 0.0]
  }
  set input  [$driver findITerm A]
  set parent [$input getNet]
  if {$parent eq "NULL"} {
    return [list "" 0.0]
  }
  # Delay from the buffer's input to this register, at each corner
  set input_pin [get_pins -quiet [$driver getName]/A]
  if {[llength $input_pin] != 1 || [typical_slew $input_pin] > $::clock_slew_aim - 10.0} {
    return [list "" 0.0]
  }
  set at_register [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set at_input    [::clock_arrival::at_vertex [lindex [$input_pin vertices] 0] rise]
  lassign [$term getAvgXY] found x y
  set nearest ""
  foreach other [$parent getITerms] {
    lassign [$other getAvgXY] found ox oy
    set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > 2 * $reach} {
    return [list "" 0.0]
  }
  set predicted 0.0
  dict for {corner offset} $offsets {
    if {![dict exists $at_register core_clk $corner] || ![dict exists $at_input core_clk $corner]} {
      return [list "" 0.0]
    }
    set skipped [expr {1e12 * ([dict get $at_register core_clk $corner] - [dict get $at_input core_clk $corner])}]
    set predicted [expr {max($predicted, abs($offset - $skipped + 0.2 * $nearest))}]
  }
  return [list $parent $predicted]
}

proc balance_port_registers_routed {aim target reach cap} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set ports  [port_register_names]
  set leaves [core_clock_leaves]
  lassign $leaves pins nets at domain
  set moved 0
  set taken [dict create]
  dict for {pin corners} $pins {
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set offsets [dict get $at [$term getId]]
    set worst 0.0
    dict for {corner offset} $offsets { set worst [expr {max($worst, abs($offset))}] }
    if {$worst <= $aim} {
      continue
    }
    if {[dict get $domain [[$term getNet] getId]] eq "other"} {
      continue
    }
    lassign [nearest_mean_leaf $term $leaves $taken $reach $cap $worst] best error
    set new ""
    if {$best ne "" && $error <= $target && $error <= $worst - 10.0} {
      set new [[lindex [dict get $nets $best] 0] getNet]
    } else {
      set best ""
      lassign [parent_net $term $pin $offsets $reach $dbu] new error
      if {$new eq "" || $error > $target || $error > $worst - 10.0 ||
          ([dict exists $taken p[$new getId]] && [dict get $taken p[$new getId]] >= $cap)} {
        puts [format "eco: port register %s %+.1f ps, no leaf within %.0f um nearer the mean, and no parent net" \
                [$inst getName] [signed_worst $offsets] $reach]
        if {$worst > 30.0} {
          incr ::port_registers_over
        }
        continue
      }
      dict incr taken p[$new getId]
      puts [format "eco: port register %s, its leaf driver passed by" [$inst getName]]
    }
    set old [move_clock_pin $term $new]
    if {$best ne ""} {
      dict incr taken $best
    }
    puts [format "eco: port register %s %+.1f ps from the mean, moved from %s to %s (%.1f ps predicted)" \
            [$inst getName] [signed_worst $offsets] [$old getName] [$new getName] $error]
    incr moved
  }
  return $moved
}

set ::port_registers_over 0
set port_moved [balance_port_registers_routed $port_aim $port_target $port_reach $port_cap]
puts "eco: $port_moved port registers moved"
# A register that no move reaches stays open against the 30 ps bound
puts "eco: $::port_registers_over port registers stay over 30 ps from the mean with no move"
incr clock_upsized $port_moved

# A clock gate whose port registers all lie early beyond port_aim, with no
# leaf to move to, gets a buffer after its output, which delays its whole
# branch (P13's first round: u_skid's capture registers, behind one gate,
# 40 to 54 ps early at SS). A gate with late port registers is left: no
# buffer makes a branch earlier.
proc delay_early_gates {aim buffer_cell} {
  set ports [port_register_names]
  lassign [::clock_arrival::measure core_clk] name pins means
  set gates [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set domain [clock_domain [[sta::sta_to_db_pin $pin] getNet]]
    if {$domain in {free other}} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend gates $domain [expr {1e12 * ($time - [dict get $means $corner])}]
    }
  }
  set delayed 0
  dict for {gate offsets} $gates {
    set early [tcl::mathfunc::max {*}$offsets]
    set worst [tcl::mathfunc::min {*}$offsets]
    if {$worst >= -$aim || $early > 0.0} {
      continue
    }
    set gclk [[[ord::get_db_block] findInst $gate] findITerm GCLK]
    set net  [get_nets -of_objects [get_pins $gate/GCLK]]
    lassign [$gclk getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net $net -buffer_cell $buffer_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_eco_$delayed -net_name clock_delay_eco_net_$delayed
    puts [format "eco: clock gate %s, port registers %.1f to %.1f ps from the mean, delayed by a %s" \
            $gate $worst $early $buffer_cell]
    incr delayed
  }
  return $delayed
}

set gates_delayed [delay_early_gates $port_aim BUFx4_ASAP7_75t_R]
puts "eco: $gates_delayed clock gates delayed"
incr clock_upsized $gates_delayed

# The routed top passes through unchanged when setup and hold are met at
# every corner (P12's worst hold was at SS, the ingress) and every slew
# and capacitance limit. A repair aims at 5 ps of setup and 10 ps of hold
# margin. The fanout count is left out, because it stops OpenROAD with
# signal 11 on this database (P10, in CheckFanouts); repair_design still
# repairs fanout.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
set met [expr {$electrical == 0 && $clock_upsized == 0 && $grid_moved == 0 && [sta::worst_slack -max] >= 0 &&
               [sta::worst_slack -min] >= 0}]
if {$met} {
  global_route -end_incremental
  puts "eco: timing met, no change"
  write_change_count $build_dir $eco_to $before $nets_before 0
} else {
  repair_design
  # Hold first, as in the tile: P10's one combined call repaired setup and
  # inserted no hold buffer. The hold margin comes from the Makefile
  # (ECO_HOLD_MARGIN, in ps): P20's first round at 10 ps put 72 delay cells
  # into the west strip and the columns, whose route stalled at 222 markers
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10.0}]
  puts "eco: hold margin $hold_margin ps"
  repair_hold $hold_margin 5.0
  # Again after the hold buffers, which load their drivers and whose own
  # outputs are slow; then the nets that it leaves
  repair_design
  buffer_slew_nets BUFx6f_ASAP7_75t_L
  repair_timing -setup -setup_margin 5 -hold_margin $hold_margin -repair_tns 100 -verbose
  report_checks -path_delay min -corner fast -group_path_count 5 -format end

  # Only new and resized cells move in legalisation: every unchanged cell
  # is locked around it and placed again after, so that routed wires stay
  # where they are
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [instance_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] unchanged cells held in legalisation"

  # Where the changed cells went, one line a cell (name, master, x and y
  # in um), so that a route's markers can be set beside them
  set dbu  [$block getDbUnitsPerMicron]
  set file [open $build_dir/reports/${eco_to}_changed_cells.txt w]
  puts $file "# Generated by flow/top/eco.tcl: cells added, resized or moved in $eco_to"
  foreach inst [$block getInsts] {
    if {![instance_unchanged $before $inst]} {
      lassign [$inst getLocation] x y
      puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $file

  set rerouted [unroute_changed_cells $block $before]

  # As after the repair at global route, the incremental route is allowed
  # to end with congestion (P10: GRT-0116 after 1,606 changed cells); the
  # detailed router resolves it.
  global_route -end_incremental -allow_congestion

  # A kept wire beside a new cell can take every access point of a pin, so
  # the signal nets on each changed cell's neighbours lose their wires too.
  # Clock nets keep theirs: in P13's first round this rule removed the
  # wires of 572 of the top's 1,440 clock nets (5,728 pins, 26 of them
  # root nets with the tree's double-spacing rule) for 1,110 changed cells,
  # and 307 of the 850 markers that its route could not clear lay on clock
  # nets.
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set bins [cell_bins $block]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![instance_unchanged $before $inst]} {
      incr cleared [unroute_around $bins $inst $margin 1]
    }
  }
  puts "eco: wires of $cleared nets around changed cells removed"
  write_change_count $build_dir $eco_to $before $nets_before [expr {[dict size $rerouted] + $cleared}]

  # The tree's non-default rules (double spacing on the upper levels) are
  # taken off the clock nets before the route. The router narrows a rule's
  # wires to default spacing at each pin while it routes them, and keeps no
  # mark of that in the database: read again, those pin ends are spacing
  # markers against the rails that no round can clear (P17's first round
  # stalled at 712 markers, 308 of them on 84 of the 177 ruled clock nets,
  # each against VDD or VSS on M1 or M2). Sign-off checks the layout rules
  # only, and the kept wires keep the spacing that they were routed with.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "eco: non-default rule taken off $ruled clock nets"

  # The route runs in sessions of its own, which write the stage's
  # database (route_eco_sessions, above)
  route_eco_sessions $build_dir $eco_to $eco_log $::env(ROUTE_ITERATIONS)
  exit
}

save_stage $build_dir/$eco_to.odb
