# A database, its parasitics and the constraints of one mode at one corner,
# as sign-off reads them

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(MCG_FLOW)/slack.tcl

set mode $::env(MCG_TIMING_MODE)

# Libraries of this corner alone. With both corners in one session a
# generated or gated clock's latency mixes them, and the constraints below
# would measure the mean clock arrival at both.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MCG_TIMING_DB)
set corner $::env(CORNERS)
set name $::env(MCG_TIMING_NAME)_${mode}_$corner
set ::spef $::env(RESULTS_DIR)/$::env(MCG_TIMING_SPEF)

# Parasitics
# The routed layout is extracted as sign-off extracts it, so both sides get
# a small margin: late paths read the couplings 5% larger and early paths 5%
# smaller, about 3% of the wire capacitance either way. With no margin the
# worst slacks read within 0.5 ps of sign-off's, and some endpoints up to
# 0.5 ps above it, on the layout of run so10-release (run ft2-parasitics).
proc read_parasitics {} {
    read_spef -max -coupling_reduction_factor 1.05 $::spef
    read_spef -min -coupling_reduction_factor 0.95 $::spef
}
read_parasitics

# Constraints of the mode, read afresh. The SDC that the flow wrote keeps the
# port budgets' reference register chosen at the clock tree stage, before
# any wire was known, and its latency there is not the routed one.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $::env(MCG_SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The loads that the constraints set reach the nets only once the
# parasitics are read again.
read_parasitics

# Output budgets as sign-off reads them. Each counts from a reference
# register's clock arrival, which sign-off's timer takes on the data's own
# side (late for setup, early for hold) and ours on the other, as for a
# capturing register. On the layout of run so7-final that read the write bus
# outputs 53 ps short at the slow corner, the spread between early and late
# at the reference. So each such output delay is set again against the
# clock's edge, less the reference's arrival as sign-off takes it.
set written $::env(OBJECTS_DIR)/$name.sdc
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] \n]
close $file

set pattern {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set referenced [llength [lsearch -all -regexp $lines {^set_output_delay .*-reference_pin}]]
set translated 0
foreach line $lines {
    if {![regexp $pattern $line -> delay clock side pin port]} {
        continue
    }
    if {![info exists arrival($pin)]} {
        with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            utl::error FLW 990 "timing_load.tcl: no $clock arrival at $pin"
        }
        set arrival($pin) [dict create min $early max $late]
        utl::info FLW 992 "final_timing.tcl: $clock reference $pin, early $early, late $late"
    }
    set_output_delay [expr {$delay - [dict get $arrival($pin) $side]}] \
        -clock $clock -$side [get_ports $port]
    incr translated
}
if {$translated != $referenced} {
    utl::error FLW 991 "timing_load.tcl: $translated of $referenced output delays with a reference pin read"
}
