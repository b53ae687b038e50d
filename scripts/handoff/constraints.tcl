# Hand-off constraints of one mode

source scripts/handoff/session.tcl
set mode $::env(MODE)
set logs $::env(LOGS)
file mkdir $logs
read_libraries

# Read the final database, so that the port budgets leave out the macros as in sign-off
read_db $::env(SOURCE)/$level/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $folder/$level.spef
}
progress "read 6_final.odb and $level.spef at every corner"

# Read the sign-off constraints on the built tree, as the sign-off sessions do
set ::clock_tree_built 1
set source constraints/$level.$mode.sdc
read_sdc $source
progress "read $source"

# Write them back as the session holds them, with every port budget resolved
set written $logs/$mode.written.sdc
write_sdc -no_timestamp $written
set input [open $written]
set body [read $input]
close $input
regsub {^#+\n# Created by write_sdc\n#+\n} $body {} body

# Give the file a title and say what the reference pins are
set sdc $folder/$level.$mode.sdc
set output [open $sdc w]
puts $output "# $level constraints, $mode mode"
puts $output "# Written by scripts/handoff/constraints.tcl from $source on the final database and SPEF."
puts $output "# A port budget with a -reference_pin counts from the clock arrival at that register, the one"
puts $output "# that lies nearest the mean latency of its clock at SS, TT and FF."
puts -nonewline $output $body
close $output
progress "wrote $sdc"

# Record what the source constraints do, for the readback to compare
write_fingerprint $logs/$mode.source.txt
progress "wrote $logs/$mode.source.txt"
