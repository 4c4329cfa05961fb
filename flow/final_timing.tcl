# Final timing of one mode at one corner, on a routed database and its
# extraction

source $::env(MCG_FLOW)/timing_load.tcl

# Worst and total slack
set out [open $::env(REPORTS_DIR)/$name.txt w]
foreach side {max min} {
    set line "$mode [corner_line $corner $side]"
    puts $line
    puts $out $line
}
close $out

# Every endpoint's slack, for the comparison with sign-off
foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 2 \
        > $::env(REPORTS_DIR)/${name}_$side.txt
}

# The five worst paths of each side
report_checks -path_delay max -scenes $corner -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/${name}_paths.txt
report_checks -path_delay min -scenes $corner -group_path_count 5 \
    -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/${name}_paths.txt
