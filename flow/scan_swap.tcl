# Scan flops in place of plain ones, after the floorplan

# Hook scripts are sourced inside a procedure, and a plain set in a namespace
# can reach a global variable of the same name, so the work runs in procedures
# of a namespace of its own.
namespace eval scan_swap {
    variable block
    variable scan_enable

    # One flop for another, same name, place, group and connections
    proc replace {inst master} {
        variable block
        variable scan_enable

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        set dont_touch [$inst isDoNotTouch]

        $inst rename "${name}_plain"
        set twin [odb::dbInst_create $block $master $name]
        odb::dbInst_destroy $inst

        dict for {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        $twin setDoNotTouch $dont_touch

        # An unread flop still needs a QN net for its own SI
        set output [$twin findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_q"]
            $output connect $net
        }
        # SI sits on the flop's own QN until the chains are stitched, which
        # leaves no pin open and pulls on nothing in the first placement.
        [$twin findITerm SE] connect $scan_enable
        [$twin findITerm SI] connect [$output getNet]
    }

    proc run {} {
        variable block [ord::get_db_block]
        variable scan_enable
        set db [ord::get_db]

        set port [$block findBTerm scan_en]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            utl::error FLW 970 "scan_swap.tcl: the design has no scan_en port net"
        }
        set scan_enable [$port getNet]

        # Swap
        set swapped 0
        set masters {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            # Same edge, drive and Vt
            if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge drive vt]} {
                set twin_name SDF${edge}x${drive}${vt}
                set master [$db findMaster $twin_name]
                if {$master eq "NULL"} {
                    utl::error FLW 971 "scan_swap.tcl: no $twin_name for [$inst getName]"
                }
                replace $inst $master
                dict incr masters "$name -> $twin_name"
                incr swapped
            } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
                utl::error FLW 972 "scan_swap.tcl: [$inst getName] is a $name, which has no scan twin"
            }
        }

        if {$swapped == 0} {
            utl::error FLW 973 "scan_swap.tcl: no flop to swap; the netlist has scan flops already or none at all"
        }
        dict for {pair count} $masters {
            utl::info FLW 974 "scan_swap.tcl: $count x $pair"
        }
        utl::info FLW 975 "scan_swap.tcl: $swapped flops swapped, SE on scan_en, SI on QN until stitched"
    }
}

scan_swap::run
