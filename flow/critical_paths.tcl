# Worst setup paths into the table banks and into the lanes' aligners, at
# the slow corner on sign-off's parasitics, in the functional mode

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(PATHS_OUT) w]
proc report_line {out line} {
    puts $line
    puts $out $line
}

# The design is flat, so each group is chosen by the names of the registers
# and macros that its paths end at. The arbiter's grant reaches the lookups'
# P2 registers, the banks' queue registers and the macros' address and enable
# pins; the crossbar's read data reaches the lookups' P3 and P4 registers.
# The coarse aligner ends at the lanes' P9 registers and the fine aligner,
# with the compare, at their P10 length.
set groups {
    arbiter  {u_core.u_tables.g_table*.u_lookup.p2_* u_core.u_tables.g_bank*.u_bank.head* u_core.u_tables.g_bank*.u_bank.count*
              u_core.u_tables.g_bank*.u_bank.full* u_core.u_tables.g_bank*.u_bank.row* u_core.u_tables.g_bank*.u_bank.read_row*
              u_core.u_tables.g_bank*.u_bank.filled_last_slot* u_core.u_tables.g_bank*.u_bank.u_sram.u_macro}
    crossbar {u_core.u_tables.g_table*.u_lookup.p3_* u_core.u_tables.g_table*.u_lookup.p4_*
              u_core.u_tables.g_table*.u_lookup.join_* u_core.u_tables.g_table*.u_lookup.staged_*
              u_core.u_tables.g_bank*.u_bank.bucket* u_core.u_tables.g_bank*.u_bank.word_valid*}
    aligner  {u_core.u_verify.g_lane*.u_lane.p9_* u_core.u_verify.g_lane*.u_lane.p10_*}
}
set count $::env(PATHS_COUNT)
report_line $out "Worst setup paths at the slow corner, func mode, run $::env(PATHS_RUN), slack in ps"
foreach {group patterns} $groups {
    set cells [get_cells $patterns]
    if {[llength $cells] == 0} {
        report_line $out "$group: FAIL: no register matches $patterns"
        close $out
        exit 1
    }

    # Endpoints near the limit
    with_output_to_variable text {report_checks -path_delay max -to $cells -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 100 -format end -digits 1}
    set near [regexp -all -line {\((?:MET|VIOLATED)\)} $text]
    report_line $out ""
    report_line $out "$group: [llength $cells] registers and macros at the path ends, $near endpoints within 100 ps"

    # Worst paths, one a endpoint, names without the cells' suffixes
    with_output_to_variable text {report_checks -path_delay max -to $cells -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint -format summary -digits 1}
    foreach {line from to slack} [regexp -all -inline -line {^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[\d.]+)$} $text] {
        regsub {\$_\w+/\w+$|/\w+$} $from {} from
        regsub {\$_\w+/\w+$|/\w+$} $to {} to
        report_line $out [format "  %7.1f  %s -> %s" $slack $from $to]
    }
    with_output_to_variable text {report_checks -path_delay max -to $cells -format full -fields {fanout} -digits 1}
    puts $out "\n$group: worst path in full"
    puts $out $text
}
close $out
