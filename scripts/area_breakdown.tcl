# Partition area by unit

yosys -import
set level $::env(LEVEL)
set out $::env(BREAKDOWN_DIR)
source flow/platform.tcl
source flow/$level/config.tcl
source flow/$level/settings/synth.tcl
file mkdir $out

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

# Read the RTL as the flow does, but keep the hierarchy that read_slang flattens by default
set sources {}
foreach dir $::env(RTL_DIRS) {
  lappend sources {*}[lsort [glob -nocomplain $dir/*.sv $dir/*.v]]
}
puts "Reading [llength $sources] RTL files"
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$blackbox_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# Run the coarse steps
puts "Coarse synthesis"
synth -top $design -run :fine -noabc -booth

# Give every instance its own module and carry constants across its ports.
# The flow's flat netlist gets both for free, and without them a shared adder
# keeps the logic for inputs that one instance ties off.
setattr -mod -set unique 1 *
uniquify
hierarchy -top $design
opt_hier
opt -purge

# Finish the generic mapping as the flow does
puts "Fine synthesis"
synth -top $design -run fine: -noabc -extra-map flow/lcu_prefix.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops with the flow's exclusions
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic in LVT alone at the flow's period
puts "Mapping each module with ABC"
set lib_args {}
foreach lib [cell_libs SS [lindex $vt_flavours 0]] {
  lappend lib_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $clock_period_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

# Clean up as the flow does
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Write the statistics and the netlist
puts "Writing $out/stat.txt and $out/netlist.json"
set lib_args {}
foreach lib [concat [cell_libs SS] $macro_libs] {
  lappend lib_args -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$lib_args
write_json $out/netlist.json
