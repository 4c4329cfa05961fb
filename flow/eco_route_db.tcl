# Routed database of an ECO route, read back from its patched DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Rules over the whole die, with every net regular again
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_route_drc.rpt
set markers 0
set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr markers
    }
}
close $file
set out [open $::env(REPORTS_DIR)/eco_route_db.txt w]
puts $out "rule markers        $markers"
close $out

# The later steps read the database under the final stage's name
write_db $::env(RESULTS_DIR)/6_final.odb

# Netlist of the edited layout, as the final stage writes it
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
