# Synthesis

yosys -import
set level $::env(LEVEL)
set out build/$level
source flow/platform.tcl
source flow/$level/config.tcl
source flow/$level/settings/synth.tcl
file mkdir $out/reports

# Read macros and hardened blocks as black boxes
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
}
foreach macro [concat $macros $hardened_macros] {
  read_liberty -lib $lib_dir/$macro.lib
}
foreach lib [cell_libs SS] {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
set blackbox_args {}
foreach module [concat $macros $hardened $hardened_macros] {
  lappend blackbox_args --blackboxed-module $module
}

# Read the RTL in one go
set sources {}
foreach dir $::env(RTL_DIRS) {
  lappend sources {*}[lsort [glob -nocomplain $dir/*.sv $dir/*.v]]
}
puts "Reading [llength $sources] RTL files"
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackbox_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# Run the coarse steps with the hierarchy intact
synth -top $design -run :fine -noabc -booth

# Keep modules large enough to be units, flatten the rest into them
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell
foreach module [concat $macros $hardened] {
  setattr -mod -set gate_cost_equivalent 1000 =$module
}
keep_hierarchy -min_cost $keep_hierarchy_cost
flatten
tee -o $out/reports/synth_hierarchy.txt select -list-mod A:keep_hierarchy

# Finish the generic mapping with prefix carries, without the kit's adder cells and without the internal ABC run
synth -top $design -run fine: -noabc -extra-map flow/lcu_prefix.v
opt -purge

# Name each register cell after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops, avoiding DFFHQx4
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay in LVT alone, and leave the other flavours to timing repair, which keeps SLVT to the paths that need it
set lib_args {}
foreach lib [cell_libs SS [lindex $vt_flavours 0]] {
  lappend lib_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $clock_period_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

# Clean up nets, ties and feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Drop parameters from hardened block instances, which OpenROAD's netlist reader does not take
foreach module $hardened {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    setparam -unset [string range $name 11 end] t:$module
  }
}

# Report and write the netlist
set lib_args {}
foreach lib [concat [cell_libs SS] $macro_libs] {
  lappend lib_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
