# Before the clock tree: wire values, clock cells and the SRAM clock pins

source $::env(MCG_FLOW)/legalize.tcl

# The platform's clock wire value is about 51 ohm/um, while the tree runs on
# M5 at 19, so its estimate of insertion delay would be far too long.
set_wire_rc -clock -layer M5

# Clamps
# The repairs swap the inputs of AND gates and rebuild small cones, which on
# a clamp puts the core's signal onto the enable pin, or removes the clamp.
# Its driver then counts as always-on and moves into the band, unclamped.
# Synthesis marks the clamps, but the mark does not reach the layout.
set_dont_touch [get_cells u_clamp_*]

# Regions off while the tree is built (regions.tcl)
regions::lift

# Clock cells. LVT keeps the insertion delay, and with it the on-chip
# variation between the branches, shorter than the RVT that the platform
# names first.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# SRAM clock pins
# The tree builder gives macros a tree of their own, not balanced with the
# registers. We take the 14 clock pins off here and hang them on the
# register tree once it stands, at a chosen lead (cts_repair.tcl). Each SRAM keeps the pin that drove it, the root clock
# gate's output, as the start of its search.
set ::mcg_sram_clock_sources [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 970 "cts_prepare.tcl: [$inst getName] has no clock net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 971 "cts_prepare.tcl: clock net [$net getName] of [$inst getName] has no driver"
    }
    dict set ::mcg_sram_clock_sources [$inst getName] $driver
    $pin disconnect
}
utl::info FLW 972 "cts_prepare.tcl: [dict size $::mcg_sram_clock_sources] SRAM clock pins taken off before the tree"

# Spare flops
# With the 88 spare flops among its sinks, the tree builder balanced the
# table lookups' gated branch 39 ps late (run sp1-spares). The spares are
# taken off here, so that the tree sees the sinks of release 1.2.1, and each
# hangs on the nearest leaf of its own domain's tree once it stands
# (cts_repair.tcl).
set ::mcg_spare_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_*.spare_*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set pin [$inst findITerm CLK]
    dict set ::mcg_spare_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
utl::info FLW 961 "cts_prepare.tcl: [dict size $::mcg_spare_clocks] spare flop clock pins taken off before the tree"
