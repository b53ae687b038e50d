# Partition routing settings

set routing_adjustment 0.3

# Repair slew and load this far inside the limits on global-route wires. In
# run T9 extraction put seven broadcast nets up to 15% over a limit that
# global-route repair had met.
set slew_margin_percent 20
