# The UPF's isolation against the design's crossings and the RTL clamps
# tclsh checks/upf_check.tcl UPF CROSSINGS RTL_DIR

proc fail {message} {
    puts "check-upf: FAIL: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: upf_check.tcl UPF CROSSINGS RTL_DIR"
}
lassign $argv upf_file crossings_file rtl_dir
foreach file [list $upf_file $crossings_file $rtl_dir/mcg.sv $rtl_dir/mcg_clamp.sv] {
    if {![file exists $file]} {
        fail "no file at $file"
    }
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# UPF commands, recorded
# The UPF runs in a safe interpreter, so its loops work as in any UPF reader.
# A command outside this list stops the check rather than pass unread.
set upf_commands {
    upf_version set_design_top set_scope
    create_supply_port create_supply_net connect_supply_net
    create_supply_set associate_supply_set create_power_domain
    add_power_state set_port_attributes set_isolation
}
set value_options {
    -domain -elements -exclude_elements -source -sink -applies_to -location
    -isolation_supply -isolation_signal -isolation_sense -clamp_value
    -instance -name_prefix -name_suffix -diff_supply_only -use_equivalence
    -function -supply -ports -driver_supply -receiver_supply -state
}
set flag_options {-no_isolation -force_isolation -update -include_scope}

proc record {command args} {
    global value_options flag_options records
    set options [dict create]
    set names {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in $flag_options} {
            dict set options $word 1
        } elseif {$word in $value_options} {
            incr i
            if {$i >= [llength $args]} {
                error "$command: $word without a value"
            }
            dict lappend options $word [lindex $args $i]
        } elseif {[string match -* $word]} {
            error "$command: unknown option $word"
        } else {
            lappend names $word
        }
    }
    lappend records [list $command [lindex $names 0] $options]
}

set records {}
set upf [interp create -safe]
foreach command $upf_commands {
    interp alias $upf $command {} record $command
}
if {[catch {$upf eval [read_file $upf_file]} message]} {
    fail "$upf_file doesn't read: $message"
}

# Supplies, domains and strategies
array set supply_power {}
array set domain_supply {}
array set domain_elements {}
set strategies [dict create]
foreach entry $records {
    lassign $entry command name options
    switch $command {
        create_supply_set {
            foreach function [dict get $options -function] {
                if {[lindex $function 0] eq "power"} {
                    set supply_power($name) [lindex $function 1]
                }
            }
        }
        create_power_domain {
            if {[dict exists $options -supply]} {
                foreach supply [dict get $options -supply] {
                    if {[lindex $supply 0] eq "primary"} {
                        set domain_supply($name) [lindex $supply 1]
                    }
                }
            }
            if {[dict exists $options -elements]} {
                set domain_elements($name) [join [dict get $options -elements]]
            }
        }
        set_isolation {
            if {![dict exists $strategies $name]} {
                dict set strategies $name [dict create]
            }
            dict for {option values} $options {
                dict set strategies $name $option [join $values]
            }
        }
    }
}

proc power_net {supply} {
    global supply_power
    if {[info exists supply_power($supply)]} {
        return $supply_power($supply)
    }
    return ""
}

set core_domain ""
foreach {domain supply} [array get domain_supply] {
    if {[power_net $supply] eq "VDD_CMP"} {
        set core_domain $domain
    }
}
if {$core_domain eq ""} {
    fail "$upf_file has no domain on VDD_CMP"
}
if {![info exists domain_elements($core_domain)] || "u_core" ni $domain_elements($core_domain)} {
    fail "$core_domain does not hold u_core"
}

# Clamp cells that the UPF names, with their strategy and port
array set upf_cell {}
dict for {name strategy} $strategies {
    if {![dict exists $strategy -instance]} {
        continue
    }
    foreach pair [dict get $strategy -instance] {
        lassign $pair cell port
        set upf_cell([string map {/ .} $cell]) [list $name $port]
    }
}

# RTL clamps
# The clamp value and sense follow from the cell in mcg_clamp: an AND passes
# data while its enable is high and holds 0 otherwise, an OR the opposite.
set clamp_text [read_file $rtl_dir/mcg_clamp.sv]
if {![regexp {\m([A-Z]+\d*)x\d+\w*_ASAP7_\w+\s+u_cell} $clamp_text -> gate]} {
    fail "no clamp cell found in mcg_clamp"
}
switch -glob $gate {
    AND* {
        set rtl_value 0
        set rtl_sense low
    }
    OR* {
        set rtl_value 1
        set rtl_sense high
    }
    default {
        fail "can't tell what the clamp cell $gate holds"
    }
}

# Instances of the top and their connections
proc connections {text module instance} {
    if {![regexp "$module\\s+(?:#\\(\[^;\]*\\)\\s*)?$instance\\s*\\((\[^;\]*)\\);" $text -> body]} {
        return {}
    }
    set pairs {}
    foreach {-> port net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        lappend pairs $port [string trim $net]
    }
    return $pairs
}

set top_text [read_file $rtl_dir/mcg.sv]
set power_ports [connections $top_text mcg_power_control u_power]
set core_ports [connections $top_text mcg_core u_core]
if {![llength $power_ports] || ![llength $core_ports]} {
    fail "u_power or u_core not found in mcg.sv"
}

proc port_of {pairs net} {
    foreach {port connected} $pairs {
        if {$connected eq $net} {
            return $port
        }
    }
    return ""
}

array set expected {}
foreach {-> group} [regexp -all -inline {\m(u_clamp_\w+)\s*\(} $top_text] {
    set pins [connections $top_text mcg_clamp $group]
    set enable [port_of $power_ports [dict get $pins open]]
    if {$enable eq ""} {
        fail "$group is enabled by [dict get $pins open], which u_power does not drive"
    }
    set source [port_of $core_ports [dict get $pins data_in]]
    if {$source ne ""} {
        set port "u_core/$source"
    } else {
        set port "$group/data_in"
    }
    set expected($group) [list u_power/$enable $port]
}
if {![array size expected]} {
    fail "no mcg_clamp instance found in mcg.sv"
}

# Crossings
set design_clamps {}
set crossings 0
set faults {}
set used_strategies {}
foreach line [split [read_file $crossings_file] \n] {
    set kind [lindex $line 0]
    switch $kind {
        "" {
            continue
        }
        clamp {
            lappend design_clamps [lindex $line 1]
            continue
        }
        unclamped {
            lappend faults "[lrange $line 1 end], so no isolation can name it"
            continue
        }
        crossing {}
        default {
            fail "unexpected line in $crossings_file: $line"
        }
    }
    incr crossings
    lassign $line -> cell driver
    if {![regexp {^(u_clamp_\w+)\.bit_gate\[(\d+)\]\.u_cell$} $cell -> group bit]} {
        lappend faults "$cell from $driver is not a clamp bit of mcg_clamp"
        continue
    }
    if {![info exists upf_cell($cell)]} {
        lappend faults "$cell from $driver is in no isolation strategy of the UPF"
        continue
    }
    lassign $upf_cell($cell) name port
    lappend used_strategies $name
    set strategy [dict get $strategies $name]
    lassign $expected($group) rtl_signal rtl_port

    set domain [expr {[dict exists $strategy -domain] ? [dict get $strategy -domain] : ""}]
    if {$domain ne $core_domain} {
        lappend faults "$name isolates $cell for domain '$domain', not $core_domain"
    }
    if {[dict exists $strategy -no_isolation]} {
        lappend faults "$name has -no_isolation"
    }
    set value [expr {[dict exists $strategy -clamp_value] ? [dict get $strategy -clamp_value] : "none"}]
    if {$value ne $rtl_value} {
        lappend faults "$name gives $cell clamp value $value, the RTL clamp ($gate) holds $rtl_value"
    }
    set signal [expr {[dict exists $strategy -isolation_signal] ? [dict get $strategy -isolation_signal] : "none"}]
    if {$signal ne $rtl_signal} {
        lappend faults "$name takes $signal as isolation signal of $cell, the RTL enables it by $rtl_signal"
    }
    set sense [expr {[dict exists $strategy -isolation_sense] ? [dict get $strategy -isolation_sense] : "high"}]
    if {$sense ne $rtl_sense} {
        lappend faults "$name has isolation sense $sense for $cell, the RTL clamp isolates while $rtl_signal is $rtl_sense"
    }
    set supply [expr {[dict exists $strategy -isolation_supply] ? [dict get $strategy -isolation_supply] : ""}]
    if {[power_net $supply] ne "VDD"} {
        lappend faults "$name puts $cell on '$supply', not on VDD"
    }
    if {$port ne "$rtl_port\[$bit\]"} {
        lappend faults "$name maps $cell to $port, the RTL connects it to $rtl_port\[$bit\]"
    }
}

# Cells the UPF names that the design lacks
foreach cell [array names upf_cell] {
    if {$cell ni $design_clamps} {
        lappend faults "the UPF names $cell, which the design does not hold"
    }
}

set summary "$crossings crossings out of VDD_CMP in [llength [lsort -unique $used_strategies]] isolation strategies, [array size upf_cell] clamp cells named, [llength $design_clamps] in the design; $upf_file against $crossings_file"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    fail "[llength $faults] faults; $summary"
}
if {$crossings == 0} {
    fail "the crossing list holds no crossing; $summary"
}
puts "check-upf: PASS: $summary"
exit 0
