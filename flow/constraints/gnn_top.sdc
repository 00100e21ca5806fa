# ----------------------------------------------------------------------------
# gnn_top.sdc  Top constraints, functional and scan shift modes
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clocks with scan_en and test_mode free, so that the
# shift paths get hold repair as well.
set top_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
}
if {$top_mode ni {flow func shift}} {
  error "gnn_top.sdc: unknown mode $top_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period         1000
set core_setup_margin   30
set fabric_period       2000
set fabric_setup_margin 60
set hold_margin         8
if {$top_mode eq "shift"} {
  set core_period         10000
  set core_setup_margin   60
  set fabric_period       10000
  set fabric_setup_margin 60
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_setup_margin [get_clocks fabric_clk]
set_clock_uncertainty -hold  $hold_margin         [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk fabric_clk}]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only: 10% for the missing corners on top of
# the 5% for variation, so a 218 ps read counts as 252 ps.
set_timing_derate -early 0.855 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.155 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.855 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.155 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set core_inputs    [get_ports {dma_in_valid dma_in_data* dma_in_last res_out_ready}]
set core_outputs   [get_ports {dma_in_ready res_out_valid res_out_data* res_out_last}]
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set reset_inputs   [get_ports {core_rst_n fabric_rst_n}]
set test_inputs    [get_ports {scan_en test_mode scan_in*}]
set test_outputs   [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4 $core_outputs
set_load 4 $fabric_outputs
set_load 4 $test_outputs

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
if {$top_mode eq "func"} {
  # Functional mode holds scan_en and test_mode low, so every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
  # Shift mode holds scan_en and test_mode high, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the top's own registers, so
# that the long balanced tree does not eat into them. Sign-off's modes load
# one corner a session and add that corner's mean to each delay as a number
# (P12's reference-pin form missed hold at the ingress by 83 ps at SS, of
# which about 48 ps was the early derate on the reference register's own
# clock path, on another branch of the tree than the capture registers).
# The flow's sessions load two or three corners, whose means differ, so
# they keep the reference register nearest the mean at every corner, and
# each delay moves by how far that register's arrival lies from the mean.
# OpenSTA takes the reference register's late arrival for the max delays
# and its early arrival for the min delays, of inputs and outputs alike:
#   input max    late + d + b   >= mean + d   b = max(mean - late)
#   input min    early + b      <= mean       b = min(mean - early)
#   output max   late - (d + b) <= mean - d   b = max(late - mean)
#   output min   early - b      >= mean       b = min(early - mean)
# each over the corners, so that the flow stays on the safe side of
# sign-off by the spread of that figure between the corners. P17's budgets
# took the early side for the output max and the late side for the output
# min, about 93 ps optimistic at SS (the late-early spread of the
# reference register's clock path): the flow read dma_in_ready's setup at
# +65.4 ps where sign-off's mode reads -27.9 ps. Before the tree both forms
# are plain '-clock' delays.
source /opt/signoff/sdc.tcl
proc port_budget {clock} {
  global top_mode
  if {$top_mode ne "flow"} {
    set mean [mean_clock_arrival $clock]
    return [dict create words [list -clock $clock] \
              input_max $mean input_min $mean output_max [expr {-$mean}] output_min [expr {-$mean}]]
  }
  set words  [at_mean_arrival $clock]
  set budget [dict create words $words input_max 0.0 input_min 0.0 output_max 0.0 output_min 0.0]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return $budget
  }
  set vertex [lindex [[lindex $words [expr {$at + 1}]] vertices] 0]
  lassign [::clock_arrival::measure $clock] name pins means
  # How far the reference register's late arrival lies after the mean and
  # its early arrival before it, at each corner
  set late_away  {}
  set early_away {}
  dict for {corner mean} $means {
    foreach side {max min} {
      foreach {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key key_clock key_corner key_edge
        if {$key_clock ne $name || $key_corner ne $corner || $key_edge ne "rise"} {
          continue
        }
        if {$side eq "max"} {
          lappend late_away [expr {$time - $mean}]
        } else {
          lappend early_away [expr {$mean - $time}]
        }
      }
    }
  }
  if {[llength $late_away] == 0 || [llength $early_away] == 0} {
    error "gnn_top.sdc: no arrival at the reference register of $name"
  }
  set late_least   [sta::time_sta_ui [tcl::mathfunc::min {*}$late_away]]
  set late_most    [sta::time_sta_ui [tcl::mathfunc::max {*}$late_away]]
  set early_least  [sta::time_sta_ui [tcl::mathfunc::min {*}$early_away]]
  set early_most   [sta::time_sta_ui [tcl::mathfunc::max {*}$early_away]]
  return [dict create words $words input_max [expr {-$late_least}] input_min $early_least \
            output_max $late_most output_min [expr {-$early_most}]]
}

# set_input_delay or set_output_delay of one budget: direction, side and
# the delay as the specification gives it
proc port_delay {budget direction side value ports} {
  set_${direction}_delay {*}[dict get $budget words] -$side \
    [expr {$value + [dict get $budget ${direction}_$side]}] $ports
}

set core_budget   [port_budget core_clk]
set fabric_budget [port_budget fabric_clk]
if {$top_mode eq "flow"} {
  puts [format "gnn_top.sdc: flow port budgets, core_clk %s, fabric_clk %s" \
          [dict remove $core_budget words] [dict remove $fabric_budget words]]
}

if {$top_mode eq "shift"} {
  # Every port at the 100 MHz shift clock
  port_delay $core_budget input max 4000 $core_inputs
  port_delay $core_budget input min 0 $core_inputs
  port_delay $core_budget output max 4000 $core_outputs
  port_delay $core_budget output min 0 $core_outputs
  port_delay $fabric_budget input max 4000 $fabric_inputs
  port_delay $fabric_budget input min 0 $fabric_inputs
  port_delay $fabric_budget output max 4000 $fabric_outputs
  port_delay $fabric_budget output min 0 $fabric_outputs
} else {
  # DMA ingress: the NoC stop drives valid late and samples ready in the same cycle
  port_delay $core_budget input max 650 [get_ports {dma_in_valid dma_in_data* dma_in_last}]
  port_delay $core_budget input min 0 [get_ports {dma_in_valid dma_in_data* dma_in_last}]
  port_delay $core_budget output max 650 [get_ports dma_in_ready]
  port_delay $core_budget output min 0 [get_ports dma_in_ready]

  # Result egress
  port_delay $core_budget input max 450 [get_ports res_out_ready]
  port_delay $core_budget input min 0 [get_ports res_out_ready]
  port_delay $core_budget output max 450 [get_ports {res_out_valid res_out_data* res_out_last}]
  port_delay $core_budget output min 0 [get_ports {res_out_valid res_out_data* res_out_last}]

  # AHB-Lite slave and interrupt
  port_delay $fabric_budget input max 800 $fabric_inputs
  port_delay $fabric_budget input min 0 $fabric_inputs
  port_delay $fabric_budget output max 800 $fabric_outputs
  port_delay $fabric_budget output min 0 $fabric_outputs
}

# Scan ports: each chain stays in one clock domain, and each port is timed
# against the clock of its chain only. Timed against both, a port would
# pair the other clock's delay with the crossing bound below. The clock is
# found through the port buffers at the chain's first or last flop; a port
# that reaches only a tile, or nothing before the chains are stitched,
# takes core_clk. Outside shift mode the ports carry no data, but the SDFH
# scan input keeps a timing check with scan_en low. A chain is stitched by
# position and may start or end 1,100 um from its port, so 100 ps is left
# outside and the rest of the cycle to the wire.
proc scan_port_clock {port} {
  set pending [get_nets -quiet $port]
  set visited {}
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend visited [get_full_name $net]
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell      [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      if {[string match SDFH* $reference] && [regexp {/(SI|QN)$} [get_full_name $pin]]} {
        set clocks [get_property [get_pins [get_full_name $cell]/CLK] clocks]
        if {[llength $clocks] > 0} {
          return [get_name [lindex $clocks 0]]
        }
      }
      if {[regexp {^(BUF|HB)} $reference]} {
        foreach other [get_pins -quiet -of_objects $cell -filter "direction != [get_property $pin direction]"] {
          set next [get_nets -quiet -of_objects $other]
          if {[llength $next] == 1 && [get_full_name $next] ni $visited} {
            lappend pending $next
          }
        }
      }
    }
  }
  return core_clk
}

if {$top_mode eq "shift"} {
  set test_delay 4000
} else {
  set test_delay 100
}
foreach port [get_ports {scan_in* scan_out*}] {
  set port [get_full_name $port]
  if {[scan_port_clock $port] eq "fabric_clk"} {
    set port_budget $fabric_budget
  } else {
    set port_budget $core_budget
  }
  if {[string match scan_in* $port]} {
    port_delay $port_budget input max $test_delay [get_ports $port]
    port_delay $port_budget input min 0 [get_ports $port]
  } else {
    port_delay $port_budget output max $test_delay [get_ports $port]
    port_delay $port_budget output min 0 [get_ports $port]
  }
}

# Scan ports carry data only in shift mode, which times them at the
# 100 MHz test clock. In the functional mode no scan flop takes its scan
# input while scan_en is low (the equivalence check at scan_en = 0 shows
# it at both levels), and the tester reads scan_out only while shifting,
# at least one test period after the last capture edge. Their setup paths
# get one test period, as scan_en does; hold stays at the same edge.
if {$top_mode ne "shift"} {
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold  9  -from [get_ports scan_in*]
  set_multicycle_path -setup 10 -to   [get_ports scan_out*]
  set_multicycle_path -hold  9  -to   [get_ports scan_out*]
}

if {$top_mode eq "flow"} {
  # Test enables, free in the flow only
  port_delay $core_budget input max 250 [get_ports {scan_en test_mode}]
  port_delay $core_budget input min 0 [get_ports {scan_en test_mode}]

  # scan_en and test_mode change only between tests at the 100 MHz test
  # clock, so their paths to both domains get one test period. Timed in
  # one core_clk cycle, or bounded as a crossing into fabric_clk, the
  # scan_en tree to every scan flop and clock gate would set the clock.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n and fabric_rst_n are asynchronous. Each reaches only a reset
# synchroniser in each domain, so its delay is bounded instead of timed
# against a clock, and the synchronisers take care of the release.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchroniser or in a Gray-pointer FIFO word that one selects, so the
# delay is bounded to one core_clk period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
