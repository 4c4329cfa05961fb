# Every net that the ECO touched: its driver, routed length and worst slew
# at the slow corner, against the 320 ps limit

source $::env(MCG_FLOW)/timing_load.tcl

# Routed lengths from the splice's report
set lengths [dict create]
set file [open $::env(MCG_ECO_ROUTE_REPORT)]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+(\d+)\s+([0-9.]+)\s+\d+\s} $line -> net pins length]} {
        dict set lengths [regsub -all {\\} $net {}] $length
    }
}
close $file

set out [open $::env(MCG_ECO_NETS) w]
puts $out [format "%-52s %-36s %-16s %9s %9s" net driver cell "length um" "slew ps"]
set worst 0.0
set file [open $::env(MCG_ECO_TOUCHED)]
while {[gets $file name] >= 0} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        continue
    }
    set driver -
    set cell -
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
        }
        foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    set plain [regsub -all {\\} $name {}]
    set length [expr {[dict exists $lengths $plain] ? [dict get $lengths $plain] : "-"}]
    set worst [expr {max($worst, $slew)}]
    puts $out [format "%-52s %-36s %-16s %9s %9.1f" $plain $driver $cell $length $slew]
}
close $file
puts $out [format "worst slew %.1f ps against the 320 ps limit, %.1f%% under it" $worst [expr {100.0 * (320.0 - $worst) / 320.0}]]
close $out
utl::info FLW 881 [format "eco_nets.tcl: worst slew on a touched net %.1f ps" $worst]
