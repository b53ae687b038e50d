# Dematcher partition constraints

# Units are the kit's: ps and fF

# Core clock
if {$::sdc_mode ne "shift"} {
  create_clock -name clk -period 1000 [get_ports clk]
}

# Shift clock of the partition's group
if {$::sdc_mode in {shift flow}} {
  create_clock -name shift_clk -period 10000 -waveform {0 4000} -add [get_ports clk]
}

if {$::sdc_mode eq "flow"} {
  # Keep the flow's two clocks on the port apart. The group multiplexer at
  # the top passes only one of them at a time.
  set_clock_groups -physically_exclusive -group clk -group shift_clk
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
# Leave the clock port undriven while the flow writes the timing views,
# because write_timing_model adds the driver's delay to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Slew limit on every pin, 10% inside the library's default_max_transition of
# 320 ps, which its cells' tables end at. The ECO's repair stops at the
# limit, so the limit itself keeps the margin.
set_max_transition 288 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set spine_inputs [get_ports {rst_n blk_* cfg_* res_req bist_mode bist_we bist_re bist_addr bist_data}]
set spine_outputs [get_ports {res_valid res_data* res_k* res_misfit bist_fail*}]
set static_inputs [get_ports {test_mode scan_en}]
set clocks [expr {$::sdc_mode eq "shift" ? "shift_clk" : "clk"}]
if {$::sdc_mode eq "flow"} {
  set clocks {clk shift_clk}
}

foreach clock $clocks {
  set outside [at_mean_arrival $clock]
  set shift [expr {$clock eq "shift_clk"}]

  # Check spine ports
  set_input_delay {*}$outside -max 500 -add_delay $spine_inputs
  set_input_delay {*}$outside -min 0 -add_delay $spine_inputs
  set_output_delay {*}$outside -max 500 -add_delay $spine_outputs
  set_output_delay {*}$outside -min 0 -add_delay $spine_outputs

  # Check scan ports
  set_input_delay {*}$outside -max [expr {$shift ? 4500 : 600}] -add_delay [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr {$shift ? 4500 : 400}] -add_delay [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}

# Check static pins in the flow only
if {$::sdc_mode eq "flow"} {
  set_input_delay -clock clk 0 $static_inputs
  # Bound the static pins loosely in the flow. They change only with every
  # clock stopped, so their buffer trees need not meet the clk cycle.
  set_max_delay 5000 -from $static_inputs
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the register files, which have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
