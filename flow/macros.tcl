# Macros of mcg placed from the data flow, found by their masters

source $::env(MCG_FLOW)/geometry.tcl

set block [ord::get_db_block]

# Macro instances of one master, sorted by name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Hierarchy above an instance name, which the netlist joins with dots
proc parent_of {name} {
    regsub {[./][^./]+$} $name {} parent
    return $parent
}

# The kit's macros have every signal pin on their west edge in R0, so MY
# turns them to face east.
proc place_facing {name x y facing} {
    set orientation [dict get {west R0 east MY} $facing]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Table banks: banks 0 to 2 up the west column facing east, 3 to 5 up the
# east column facing west, close together so that the band keeps the most
# room above them for the write bus.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 6} {
    utl::error FLW 910 "macros.tcl: [llength $banks] table banks, six expected"
}
for {set i 0} {$i < 3} {incr i} {
    set y [expr {$floorplan::core_y0 + $i * ($floorplan::bank_height + $floorplan::bank_gap)}]
    place_facing [lindex $banks $i] $floorplan::bank_west_x $y east
    place_facing [lindex $banks [expr {$i + 3}]] $floorplan::bank_east_x $y west
}

# History macros: each lane is the wrapper pair under one parent, and within
# a lane the even macro sorts first. Lanes 0 and 1 form the upper row, west
# to east, and lanes 2 and 3 the lower one on the core's south edge.
set lanes {}
foreach name [macros_of fakeram7_64x256] {
    dict lappend lanes [parent_of [parent_of $name]] $name
}
if {[dict size $lanes] != 4} {
    utl::error FLW 911 "macros.tcl: [dict size $lanes] lanes of history macros, four expected"
}
set lane 0
foreach parent [lsort -dictionary [dict keys $lanes]] {
    lassign [dict get $lanes $parent] even odd
    if {$odd eq ""} {
        utl::error FLW 912 "macros.tcl: lane $parent has one history macro, two expected"
    }
    set column [expr {$lane % 2}]
    set row [expr {1 - $lane / 2}]
    set x [expr {$floorplan::lane_x0 + $column * $floorplan::lane_pitch_x}]
    set y [expr {$floorplan::core_y0 + $row * $floorplan::lane_pitch_y}]
    set odd_x [expr {$x + $floorplan::history_width + $floorplan::aligner_width}]
    place_facing $even $x $y east
    place_facing $odd $odd_x $y west
    puts "macros.tcl: lane $lane is $parent"
    incr lane
}

# Both macro kinds are on the switched floor, below the band
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    if {$top > $floorplan::band_y0} {
        utl::error FLW 913 "macros.tcl: [$inst getName] reaches into the band ($top > $floorplan::band_y0)"
    }
}

# Lane logic beside its macros
source $::env(MCG_FLOW)/lanes.tcl
