# Extraction of a routed layout from its DEF, as sign-off extracts it

source $::env(SCRIPTS_DIR)/util.tcl

# The platform's via values are given in the libraries' units, so a corner's
# libraries are read before them.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(RESULTS_DIR)/$::env(MCG_EXTRACT_DEF)

# Via resistance only. The metal's comes from the rules, and the platform's
# wire values are estimates, which this session makes none of.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via \S+ -resistance \S+$} [read $file]]
close $file
if {[llength $vias] == 0} {
    utl::error FLW 996 "extract.tcl: no via resistance in the platform's setRC.tcl"
}
foreach line $vias {
    eval $line
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(MCG_EXTRACT_SPEF)
