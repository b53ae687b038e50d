# Partition synthesis settings

set clock_period_ps 1000
set keep_hierarchy_cost 2000
