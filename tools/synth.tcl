# gatesyn script for mcg at the slow corner; run from tools/synth.mk

set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Standard cells, SS 0.63 V 100 C, then the SRAM views
# SDF* and ICG* are placed only by the scan swap and the RTL. DFFHQx4, DFFLQx4
# and DFFASRHQNx1 have no scan twin, and latches have none either.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
}
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Registers stay one for one with the RTL, as signoff's rtl check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {cmp_rst_n ring_rst_n}

# Design
read_rtl -top mcg {*}$::env(SYNTH_RTL)
link_design

# Instantiated clock gates and clamps are found by name later
set kept_cells [get_cells -quiet -hierarchical {*u_clamp_*.bit_gate*.u_cell *gate*.u_cell}]
puts "synth.tcl: dont_touch on [llength $kept_cells] clamp and clock gate cells"
set_dont_touch $kept_cells

# Constraints of the func mode, with scan_en free as in the flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 10 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/mcg.v
