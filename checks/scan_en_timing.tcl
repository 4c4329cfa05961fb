# scan_en's paths in the shift mode, by endpoint kind, corner and side

set layout $::env(MCG_CHECK_LAYOUT)
set constraints $::env(MCG_CHECK_SDC)

proc fail {message} {
    puts "check-scan-en: FAIL: $message"
    exit 1
}

# Layout, libraries and parasitics
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set corner_libs [dict create \
    SS $::env(SLOW_LIB_FILES) \
    TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    FF $::env(FAST_LIB_FILES)]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
foreach file [list $layout/6_final.def $layout/6_final.spef $constraints] {
    if {![file exists $file]} {
        fail "no file at $file"
    }
}
read_def $layout/6_final.def

# Sign-off's shift mode
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
source $constraints
read_spef $layout/6_final.spef

# Endpoint kinds
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        if {[string match {scan_out*} [get_full_name $pin]]} {
            return clamp
        }
        return other
    }
    set master [get_property [$pin instance] ref_name]
    set name [$pin port_name]
    if {[string match {SDF*} $master] && $name eq "SE"} {
        return scan_flop
    }
    if {[string match {ICG*} $master] && $name eq "SE"} {
        return clock_gate
    }
    return other
}

# Every endpoint that scan_en reaches, once a side and corner. Each kind
# must have timed paths, and none may miss.
set kinds {scan_flop clock_gate clamp}
set missing {}
set missed {}
puts [format "%-6s %-4s %-11s %9s %12s %9s" corner side kind endpoints unconstrained "worst ps"]
foreach corner [dict keys $corner_libs] {
    foreach side {max min} {
        foreach kind [concat $kinds other] {
            set count($kind) 0
            set open($kind) 0
            set worst($kind) {}
        }
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
        foreach path $paths {
            set pin [[$path vertex] pin]
            set kind [endpoint_kind $pin]
            if {[$path is_unconstrained]} {
                incr open($kind)
                continue
            }
            incr count($kind)
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst($kind) eq "" || $slack < $worst($kind)} {
                set worst($kind) $slack
            }
        }
        foreach kind [concat $kinds other] {
            set shown [expr {$worst($kind) eq "" ? "-" : [format %.1f $worst($kind)]}]
            puts [format "%-6s %-4s %-11s %9d %12d %9s" $corner $side $kind $count($kind) $open($kind) $shown]
            if {$kind in $kinds && $count($kind) == 0} {
                lappend missing "$corner $side $kind"
            }
            if {$worst($kind) ne "" && $worst($kind) < 0} {
                lappend missed "$corner $side $kind $shown ps"
            }
        }
    }
}

if {[llength $missing]} {
    fail "no timed path from scan_en to [join $missing {, }]"
}
if {[llength $missed]} {
    fail "scan_en misses at [join $missed {, }]"
}
puts "check-scan-en: PASS: scan_en timed to the scan flops, clock gates and clamps at every corner, none missed"
