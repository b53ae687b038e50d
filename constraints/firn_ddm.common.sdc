# Firn-DDM top constraints

# Units are the kit's: ps and fF

# Core clock
if {$::sdc_mode ne "shift"} {
  create_clock -name clk -period 1000 [get_ports clk]
}

# Test clock
create_clock -name test_clk -period 2000 [get_ports test_clk]

# Shift phases
if {$::sdc_mode in {shift flow}} {
  set phase_clocks {}
  for {set group 0} {$group < 5} {incr group} {
    set rise [expr {1 + 2 * $group}]
    set phase_pin [get_pins u_test_clocking.u_shift_ring.u_phase_buf$group.u_buf/Y]
    # Define each phase on the buffer after its ring register. The register's
    # own output stays a data net, because the ring logic reads it.
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] \
      -edges [list $rise [expr {$rise + 4}] [expr {$rise + 10}]] $phase_pin
    lappend phase_clocks shift_clk$group
  }
}

if {$::sdc_mode eq "flow"} {
  # Keep clk apart from the shift phases in the flow. Both reach the group
  # multiplexers, which pass only one of them at a time.
  set_clock_groups -logically_exclusive -group clk -group $phase_clocks
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode selection
set test_pins {func {0 0} bist {0 0} capture {1 0} shift {1 1}}
if {[dict exists $test_pins $::sdc_mode]} {
  lassign [dict get $test_pins $::sdc_mode] test_mode_value scan_en_value
  # Hold test_mode at the mode's value. It changes only with every clock stopped.
  set_case_analysis $test_mode_value [get_ports test_mode]
  # Hold scan_en at the mode's value. It changes only with every clock stopped.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drivers and loads
# Leave the clock ports undriven while the flow writes the timing views,
# because write_timing_model adds the driver's delay to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk test_clk}]
}
set_load 5 [all_outputs]

# Slew limit on every pin of the top. The partitions' timing views carry no
# max_transition on their input pins, so without a limit here neither the
# repair nor the sign-off's electrical check judges the wires into them, and
# run T13 read 8 partition pins over the 320 ps of the cells behind them
# (u_partition3/cfg_data[13] at 389.9 ps at SS). 320 ps is the library's
# default_max_transition, which its cells' tables end at. The limit is set
# 10% inside it, at 288 ps, because the ECO's repair stops at the limit and
# run T18 left scan_out[25] at 319.7 ps.
set_max_transition 288 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set data_inputs [get_ports in_*]
set data_outputs [get_ports {out_* bist_done bist_fail}]
set static_inputs [get_ports {test_mode scan_en}]
set group_clock [expr {$::sdc_mode eq "shift" ? "shift_clk0" : "clk"}]
set outside [at_mean_arrival $group_clock]

# Check data ports
set_input_delay {*}$outside -max 650 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Check static pins in the flow only
# Time them from the clock's edge, not from a reference register. They select
# the clock ahead of every register, and report_checks from them never ends
# once a reference pin lies behind the multiplexers.
if {$::sdc_mode eq "flow"} {
  set_input_delay -clock clk 0 $static_inputs
  # Bound the static pins loosely in the flow. They change only with every
  # clock stopped, so their buffer trees need not meet the clk cycle.
  set_max_delay 5000 -from $static_inputs
  # Skip hold from the static pins. Their zero input delay counts from the
  # clk edge, and a hold check against the tree's 370 ps would make the flow
  # pad every scan enable pin for a change that no running clock can catch.
  set_false_path -hold -from $static_inputs
}

# Check scan ports against their group's clock
set chain_ends {0 10 34 58 82 106}
for {set group 0} {$group < 5} {incr group} {
  set input_names {}
  set output_names {}
  for {set bit [lindex $chain_ends $group]} {$bit < [lindex $chain_ends $group+1]} {incr bit} {
    lappend input_names "scan_in\[$bit\]"
    lappend output_names "scan_out\[$bit\]"
  }
  set scan_inputs [get_ports $input_names]
  set scan_outputs [get_ports $output_names]

  set budgets {}
  if {$::sdc_mode in {shift flow}} {
    lappend budgets shift_clk$group 4000
  }
  # Give the scan ports a small budget against clk in the other modes. They
  # carry data only in shift mode, and their routes need room for the delay
  # that hold against the partitions' trees takes there.
  if {$::sdc_mode ne "shift"} {
    lappend budgets clk 100
  }

  foreach {clock budget} $budgets {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget -add_delay $scan_inputs
    set_input_delay {*}$outside -min 0 -add_delay $scan_inputs
    set_output_delay {*}$outside -max $budget -add_delay $scan_outputs
    set_output_delay {*}$outside -min 0 -add_delay $scan_outputs
  }
}

# Asynchronous inputs
# Give them their synchronizer's clock in the flow only, so that check_setup
# counts the first stages as constrained. The bounds below still apply.
if {$::sdc_mode eq "flow"} {
  set_input_delay -clock clk 0 [get_ports {rst_n bist_start}]
  set_input_delay -clock test_clk 0 [get_ports {test_rst_n test_shift}]
}

# Bound rst_n and bist_start to one clk cycle and cut their hold checks. Each
# ends on a two-register synchronizer on clk.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n bist_start}]
# Cut hold on rst_n and bist_start, which are asynchronous to every clock
set_false_path -hold -from [get_ports {rst_n bist_start}]
# Bound test_rst_n and test_shift to one test_clk cycle. Each ends on a
# two-register synchronizer on test_clk.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {test_rst_n test_shift}]
# Cut hold on test_rst_n and test_shift, which are asynchronous to every clock
set_false_path -hold -from [get_ports {test_rst_n test_shift}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the sign SRAMs, which have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
