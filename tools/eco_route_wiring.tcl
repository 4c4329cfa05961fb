# Opens, dead ends and loops in the ECO route's rebuilt database, by laypnr's check_wiring

read_db $::env(RESULTS_DIR)/6_final.odb
set faults [check_wiring]
set out [open $::env(REPORTS_DIR)/eco_route_db.txt a]
puts $out "wiring faults       $faults"
close $out
