# ----------------------------------------------------------------------------
# flat_timing.tcl  Top timing through the tile netlists, one corner
# ----------------------------------------------------------------------------
# VIEW flat puts the tile's netlist and SPEF in every tile and compares the
# result with the figures of VIEW top, which reads the tile's Liberty view.
set view   $::env(VIEW)
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
set out    $::env(OUT)
if {$view ni {flat top} || $corner ni {slow fast} || $mode ni {func shift}} {
  error "flat_timing: VIEW $view, CORNER $corner or SIGNOFF_MODE $mode unknown"
}
proc input_file {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "flat_timing: $name names no file"
  }
  return $::env($name)
}
proc optional_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return ""
  }
  return [input_file $name]
}
file mkdir $out
set label ${view}_${mode}_${corner}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The flow's corners: SS at 0.63 V and 100 C for slow, FF at 0.77 V for
# fast, all three flavours. The SRAMs have a typical view only, which the
# SDC derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source [file join [file dirname [info script]] asap7_cells.tcl]
read_asap7_cells [dict get {slow SS fast FF} $corner]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {$view eq "top"} {
  read_liberty [input_file TILE_LIB]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog [input_file TOP_NETLIST]
if {$view eq "flat"} {
  read_verilog [input_file TILE_NETLIST]
}
link_design gnn_top

set tiles {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "gnn_tile"} {
    lappend tiles [get_full_name $inst]
  }
}
if {[llength $tiles] != 16} {
  error "flat_timing: [llength $tiles] tile instances in the top netlist, 16 expected"
}

set top_spef  [optional_file TOP_SPEF]
set tile_spef [optional_file TILE_SPEF]
set parasitics "none"
if {$top_spef ne ""} {
  read_spef $top_spef
  set parasitics "top SPEF"
}
if {$view eq "flat" && $tile_spef ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  append parasitics ", tile SPEF in each of [llength $tiles] tiles"
}
puts "Parasitics: $parasitics"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [input_file SDC]

# The SDC counts the port budgets from the mean clock arrival at the
# registers. In the flat view the tiles' registers take part in that mean,
# which moves every port budget by the difference; the verdict states it.
set means [dict create]
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock {core_clk fabric_clk} {
    dict set means $clock [format %.1f [mean_clock_arrival $clock]]
    puts "Mean $clock arrival at the registers: [dict get $means $clock] ps"
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set paths_file $out/${label}_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $paths_file

# Paths through the tiles' signal pins are the ones that the tile's view
# stands in for, so they are compared on their own as well
set tile_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    if {![string match */core_clk [get_full_name $pin]]} {
      lappend tile_pins $pin
    }
  }
}

proc worst_path {side {through {}}} {
  set arguments [list -path_delay $side -group_path_count 1 -sort_by_slack]
  if {$through ne ""} {
    lappend arguments -through $through
  }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if {$path eq ""} {
    return [list none none]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return [list [format %.1f [get_property $path slack]] "$start to $end"]
}

set figures [dict create]
foreach {check side} {setup max hold min} {
  dict set figures $check [worst_path $side]
  dict set figures ${check}_tiles [worst_path $side $tile_pins]
}
if {[lindex [dict get $figures setup] 0] eq "none" || [lindex [dict get $figures hold] 0] eq "none"} {
  error "flat_timing: no timed path"
}
set handle [open $out/$label.txt w]
puts $handle "# Generated by scripts/flat_timing.tcl: check, worst slack in ps, worst path"
dict for {check figure} $figures {
  puts $handle "$check [lindex $figure 0] [lindex $figure 1]"
}
dict for {clock mean} $means {
  puts $handle "mean_$clock $mean -"
}
close $handle
puts "Paths in $paths_file"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$view eq "top"} {
  dict for {check figure} $figures {
    puts [format "top's own %-11s %s %s: %s ps, %s" $check $mode $corner {*}$figure]
  }
  exit 0
}

set own [dict create]
set handle [open [input_file OWN_FIGURES]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+) (\S+) } $line -> check slack]} {
    dict set own $check $slack
  }
}
close $handle

proc difference {flat own} {
  if {![string is double -strict $flat] || ![string is double -strict $own]} {
    return "no difference"
  }
  return [format "difference %+.1f ps" [expr {$flat - $own}]]
}

set failed 0
foreach check {setup hold} {
  foreach key [list $check ${check}_tiles] {
    if {![dict exists $own $key]} {
      error "flat_timing: no $key figure in $::env(OWN_FIGURES)"
    }
  }
  lassign [dict get $figures $check] slack path
  set own_slack [dict get $own $check]
  set tile_slack [lindex [dict get $figures ${check}_tiles] 0]
  set own_tile_slack [dict get $own ${check}_tiles]
  set text [format "%s ps (top's own %s ps, %s); through the tiles' pins %s ps (top's own %s ps, %s); worst path %s" \
    $slack $own_slack [difference $slack $own_slack] \
    $tile_slack $own_tile_slack [difference $tile_slack $own_tile_slack] $path]
  if {$slack >= 0} {
    puts [format "pass  %-24s %s" flat/$mode/$corner/$check $text]
  } else {
    puts [format "FAIL  %-24s %s" flat/$mode/$corner/$check $text]
    incr failed
  }
}
dict for {clock mean} $means {
  if {[dict exists $own mean_$clock] && $mean != [dict get $own mean_$clock]} {
    puts [format "note  flat/%s/%s: the mean %s arrival is %.1f ps here and %.1f ps at the top's own registers, so port budgets move by %+.1f ps" \
      $mode $corner $clock $mean [dict get $own mean_$clock] [expr {$mean - [dict get $own mean_$clock]}]]
  }
}
if {$failed > 0} {
  exit 1
}
