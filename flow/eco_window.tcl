# Release 1.3.1: the window field of CONFIG, built from spare cells by
# connections alone

# Every tap is found by query from the registers of the frozen netlist: the
# enables come from the pins of bit 10's own next-state gate, so the new bits
# share them. Spares are taken nearest to the cell they feed, from the groups
# of their own domain. No cell is added, removed, moved or resized.
namespace eval window_eco {
    variable block
    variable registers
    variable used {}
    variable report {}
    variable bits {11 12}

    proc point {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Registers by their RTL name, without the mapper's suffix
    proc index_registers {} {
        variable block
        variable registers [dict create]
        foreach inst [$block getInsts] {
            set name [regsub -all {\\} [$inst getName] {}]
            if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
                dict set registers $register $inst
            }
        }
    }

    proc register {name} {
        variable registers
        if {![dict exists $registers $name]} {
            utl::error FLW 870 "eco_window.tcl: no register $name"
        }
        dict get $registers $name
    }

    proc pin_net {inst pin} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 871 "eco_window.tcl: [$inst getName]/$pin is not connected"
        }
        $iterm getNet
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        utl::error FLW 872 "eco_window.tcl: net [$net getName] has no driver"
    }

    # Next-state gate of a register, through any buffers the flow added
    proc next_state_gate {name} {
        set gate [driver [pin_net [register $name] D]]
        while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
            set gate [driver [pin_net $gate A]]
        }
        return $gate
    }

    proc expect_cell {inst pattern what} {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            utl::error FLW 873 "eco_window.tcl: $what is [[$inst getMaster] getName] ([$inst getName]), not $pattern"
        }
    }

    # Nearest unused spare of one of the kinds in a domain's groups
    proc take {domain kinds target} {
        variable block
        variable used
        variable report
        set prefix [expr {$domain eq "VDD" ? "u_ring.spare_" : "u_core.spare_"}]
        lassign $target tx ty
        set best ""
        set best_distance 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set match 0
            foreach kind $kinds {
                if {[string match "${prefix}*_${kind}" $name] || [string match "${prefix}*_${kind}\[0-9\]" $name]} {
                    set match 1
                }
            }
            if {!$match} {
                continue
            }
            if {[dict exists $used $name]} {
                continue
            }
            lassign [point $inst] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 874 "eco_window.tcl: no spare $kinds left in $domain"
        }
        dict set used [$best getName] 1
        regexp {spare_([a-z]+)_(\d+)_([a-z]+)} [$best getName] -> site group kind
        lappend report [list $site $group $kind [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]]
        return $best
    }

    # An input moves from its group's tie net to a signal
    proc wire {inst pin net} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }

    proc output {inst name} {
        variable block
        set iterm [$inst findITerm Y]
        if {[$block findNet $name] ne "NULL"} {
            utl::error FLW 875 "eco_window.tcl: net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
        return $net
    }

    # A spare flop's output net takes the RTL register's name, so that the
    # crossing list and equivalence match it. Sign-off reads that net as the
    # register's value, so each used flop stores the complement and its QN
    # is the register's true value: every next state comes from an AOI22.
    # With the true value stored, the RTL check found the eight registers
    # that read the new ones different (run so16-release-1.3.1).
    proc flop {domain target register_name} {
        set inst [take $domain ff $target]
        set net [pin_net $inst QN]
        $net rename [string map {[ \\[ ] \\]} $register_name]
        return $inst
    }

    proc run {} {
        variable block [ord::get_db_block]
        variable bits
        index_registers

        # Ring node: settings[12:11], written with bit 10's enables, reset to 0
        set gate [next_state_gate {u_ring.settings[10]}]
        expect_cell $gate AO32* "settings\[10\]'s next state"
        set write [pin_net $gate A1]
        set hold [pin_net $gate B2]
        foreach bit $bits {
            set settings($bit) [flop VDD [point [register {u_ring.settings[10]}]] "u_ring.settings\[$bit\]"]
            set mux [take VDD aoi [point $settings($bit)]]
            wire $mux A1 $write
            wire $mux A2 [inside_port "ring_in_flit\[$bit\]"]
            wire $mux B1 [pin_net $settings($bit) QN]
            wire $mux B2 $hold
            wire $settings($bit) D [output $mux "u_ring.window_settings_next_$bit"]
        }

        # Sender's held data, loaded with bit 10's enable and its inverse
        set gate [next_state_gate {u_ring.u_config_sender.data[10]}]
        expect_cell $gate AO32* "data\[10\]'s next state"
        set load [pin_net $gate A1]
        set keep [pin_net $gate B2]
        foreach bit $bits {
            set data($bit) [flop VDD [point [register {u_ring.u_config_sender.data[10]}]] "u_ring.u_config_sender.data\[$bit\]"]
            set mux [take VDD aoi [point $data($bit)]]
            wire $mux A1 $load
            wire $mux A2 [pin_net $settings($bit) QN]
            wire $mux B1 $keep
            wire $mux B2 [pin_net $data($bit) QN]
            wire $data($bit) D [output $mux "u_ring.window_data_next_$bit"]
        }

        # Read-back: the flit register's bit takes settings where bit 10
        # takes settings[10]. Its next state is the complement of an AND of
        # selects, and select_config is low for a read of CONFIG.
        set gate [next_state_gate {u_ring.out_flit[10]}]
        set select_config ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq [pin_net [register {u_ring.settings[10]}] QN]} {
                set partner [string map {2 1} [[$iterm getMTerm] getName]]
                set select_config [pin_net $gate $partner]
            }
        }
        if {$select_config eq ""} {
            set product [pin_net [next_state_gate {u_ring.out_flit[10]}] A]
            foreach term [list [driver $product]] {
                foreach iterm [$term getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set source [driver [$iterm getNet]]
                    foreach input [$source getITerms] {
                        if {[$input isInputSignal] && [$input getNet] eq [pin_net [register {u_ring.settings[10]}] QN]} {
                            set partner [string map {2 1} [[$input getMTerm] getName]]
                            set select_config [pin_net $source $partner]
                        }
                    }
                }
            }
        }
        if {$select_config eq ""} {
            utl::error FLW 876 "eco_window.tcl: no select of CONFIG found beside settings\[10\] in out_flit\[10\]'s next state"
        }
        foreach bit $bits {
            set flit [register "u_ring.out_flit\[$bit\]"]
            set inverter [next_state_gate "u_ring.out_flit\[$bit\]"]
            expect_cell $inverter INV* "out_flit\[$bit\]'s next state"
            set old_product [pin_net $inverter A]
            set inverse [take VDD inv [point $flit]]
            wire $inverse A [pin_net $settings($bit) QN]
            set settings_low [output $inverse "u_ring.window_settings_low_$bit"]
            set gate [take VDD oai [point $flit]]
            wire $gate A1 $select_config
            wire $gate A2 $settings_low
            wire $gate B1 $old_product
            wire $flit D [output $gate "u_ring.window_flit_next_$bit"]
        }

        # Core's pending configuration, taken on capture
        set gate [next_state_gate {u_core.u_config.pending_config[10]}]
        expect_cell $gate OA222* "pending_config\[10\]'s next state"
        set capture_low [pin_net $gate A1]
        set capture [pin_net $gate B1]
        foreach bit $bits {
            set pending($bit) [flop VDD_CMP [point [register {u_core.u_config.pending_config[10]}]] "u_core.u_config.pending_config\[$bit\]"]
            set mux [take VDD_CMP aoi [point $pending($bit)]]
            wire $mux A1 $capture
            wire $mux A2 [pin_net $data($bit) QN]
            wire $mux B1 $capture_low
            wire $mux B2 [pin_net $pending($bit) QN]
            wire $pending($bit) D [output $mux "u_core.u_config.window_pending_next_$bit"]
        }

        # Block configurations, each loaded at its block's first position.
        # stored is kept by element, the block number's bit 0.
        foreach element {0 1} {
            set reference [config_register $element 10]
            set gate [next_state_gate $reference]
            expect_cell $gate AO32* "$reference's next state"
            set keep [pin_net $gate A1]
            set load [pin_net $gate B2]
            foreach bit $bits {
                set name [window_register $element $bit]
                set stored($element,$bit) [flop VDD_CMP [point [register $reference]] $name]
                set mux [take VDD_CMP aoi [point $stored($element,$bit)]]
                wire $mux A1 $load
                wire $mux A2 [pin_net $pending($bit) QN]
                wire $mux B1 $keep
                wire $mux B2 [pin_net $stored($element,$bit) QN]
                wire $stored($element,$bit) D [output $mux "u_core.u_window.window_block_next_${element}_$bit"]
            }
        }

        # Rank: the window of the position's block, inverted
        set rank [point [register {u_core.u_rank.p11_eligible[0]}]]
        set block_bit [positive_tap [register {u_core.u_verify.p10_info[26]}] $rank u_core.u_rank.window_block]
        set block_bit_low [pin_net [register {u_core.u_verify.p10_info[26]}] QN]
        foreach bit $bits {
            set mux [take VDD_CMP aoi $rank]
            wire $mux A1 [pin_net $stored(0,$bit) QN]
            wire $mux A2 $block_bit_low
            wire $mux B1 [pin_net $stored(1,$bit) QN]
            wire $mux B2 $block_bit
            set window_low($bit) [output $mux "u_core.u_rank.window_low_$bit"]
        }

        # Decode: any window, half or less, a quarter or less
        set gate [nand2 $rank]
        wire_nand2 $gate $window_low(11) $window_low(12)
        set limited [output $gate "u_core.u_rank.window_limited"]
        set gate [take VDD_CMP inv $rank]
        wire $gate A $window_low(12)
        set half [output $gate "u_core.u_rank.window_half"]
        set gate [take VDD_CMP nor $rank]
        wire $gate A $window_low(11)
        wire $gate B $window_low(12)
        set quarter [output $gate "u_core.u_rank.window_quarter"]

        # Each lane: an offset beyond the window makes its candidate not
        # eligible at P10 to P11, beside the min_match test
        for {set lane 0} {$lane < 4} {incr lane} {
            set eligible [register "u_core.u_rank.p11_eligible\[$lane\]"]
            set inverter [next_state_gate "u_core.u_rank.p11_eligible\[$lane\]"]
            expect_cell $inverter INV* "p11_eligible\[$lane\]'s next state"
            set not_eligible [pin_net $inverter A]
            set target [point $eligible]
            foreach offset_bit {9 10 11} {
                set offset($offset_bit) [positive_tap [register "u_core.u_verify.g_lane\[$lane\].u_lane.p10_candidate_offset\[$offset_bit\]"] \
                    $target "u_core.u_rank.window_offset_${lane}_$offset_bit"]
            }
            set gate [take VDD_CMP aoi $target]
            wire $gate A1 $offset(11)
            wire $gate A2 $limited
            wire $gate B1 $offset(10)
            wire $gate B2 $half
            set within_high [output $gate "u_core.u_rank.window_within_high_$lane"]
            set gate [nand2 $target]
            wire_nand2 $gate $offset(9) $quarter
            set within_low [output $gate "u_core.u_rank.window_within_low_$lane"]
            set gate [nand2 $target]
            wire_nand2 $gate $within_high $within_low
            set beyond [output $gate "u_core.u_rank.window_beyond_$lane"]
            set gate [take VDD_CMP nor $target]
            wire $gate A $not_eligible
            wire $gate B $beyond
            wire $eligible D [output $gate "u_core.u_rank.window_eligible_$lane"]
        }
    }

    # An input port's net past its input buffers, so that no new branch
    # hangs on the pin's own wire
    proc inside_port {name} {
        variable block
        set net [[$block findBTerm $name] getNet]
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
                return $net
            }
            set net [pin_net [lindex $loads 0] Y]
        }
    }

    # A NAND2, or an OAI22 whose A2 and B2 stay tied low, which is one too
    proc nand2 {target} {
        take VDD_CMP {nand oai} $target
    }
    proc wire_nand2 {gate a b} {
        if {[string match NAND2* [[$gate getMaster] getName]]} {
            wire $gate A $a
            wire $gate B $b
        } else {
            wire $gate A1 $a
            wire $gate B1 $b
        }
    }

    # A register's true value near a point. The candidates are the nets of
    # its QN's fan-out through buffers and inverters, each with its polarity;
    # the one with a pin nearest the point wins, and a complement gets a
    # spare inverter there. A lane's offset QN otherwise ran 150 um to rank
    # from an x1 flop output.
    proc positive_tap {inst target name} {
        lassign $target tx ty
        set queue [list [list [pin_net $inst QN] 1 0]]
        set best ""
        while {[llength $queue]} {
            lassign [lindex $queue 0] net inverted depth
            set queue [lrange $queue 1 end]
            set distance 1e12
            foreach iterm [$net getITerms] {
                lassign [point [$iterm getInst]] x y
                set distance [expr {min($distance, abs($x - $tx) + abs($y - $ty))}]
            }
            # A complement costs a spare inverter, so it wins only when 10 um nearer
            set cost [expr {$distance + ($inverted ? 10000 : 0)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $net $inverted]
                set best_cost $cost
            }
            if {$depth >= 3} {
                continue
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$load getMaster] getName] -> kind]} {
                    continue
                }
                lappend queue [list [pin_net $load Y] [expr {$inverted ^ ($kind eq "INV")}] [expr {$depth + 1}]]
            }
        }
        lassign $best net inverted
        if {!$inverted} {
            return $net
        }
        set gate [take VDD_CMP inv $target]
        wire $gate A $net
        return [output $gate $name]
    }

    # Flat names of an element's registers. Synthesis puts element 0 of an
    # unpacked array in the upper bits of the flat vector, so element 1, the
    # odd blocks, holds block_config[10:0] and block_window[1:0].
    proc slot {element} {
        expr {1 - $element}
    }
    proc config_register {element bit} {
        return "u_core.u_window.block_config\[[expr {[slot $element] * 11 + $bit}]\]"
    }
    proc window_register {element bit} {
        return "u_core.u_window.block_window\[[expr {[slot $element] * 2 + $bit - 11}]\]"
    }

    proc write_report {file} {
        variable report
        set out [open $file w]
        puts $out "# spare cells used by the window change: site, group, kind, instance"
        foreach entry [lsort -index 0 $report] {
            puts $out [join $entry "\t"]
        }
        close $out
    }
}

window_eco::run
window_eco::write_report $::env(MCG_ECO_ROUTE_DIR)/window_cells.tsv
