# Worst and total negative slack at one corner, for the stage reports

# Returns {worst total failing} in ps for side max (setup) or min (hold)
proc corner_slack {corner side} {
    set worst ""
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
        -format end -group_path_count 1 -endpoint_path_count 1 -digits 1]
    foreach {line slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(\S+) \((?:VIOLATED|MET)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }

    set total 0.0
    set failing 0
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
        -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -digits 1]
    foreach {line slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)} $text] {
        set total [expr {$total + $slack}]
        incr failing
    }
    return [list $worst $total $failing]
}

# One line for the report, in ns as the runs table keeps them
proc corner_line {corner side} {
    lassign [corner_slack $corner $side] worst total failing
    set name [dict get {max setup min hold} $side]
    return [format "%-5s %-5s worst %7.3f ns  tns %8.3f ns  %d failing" \
        $corner $name [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $failing]
}
