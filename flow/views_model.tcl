# Timing model of mcg at one corner. Each corner gets a session of its own:
# with several loaded, the fast model takes the slow clock-to-output times.

set corner $::env(MCG_VIEWS_CORNER)
set layout $::env(MCG_VIEWS_LAYOUT)

set corner_libs [dict create \
    SS $::env(SLOW_LIB_FILES) \
    TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    FF $::env(FAST_LIB_FILES)]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $layout/6_final.odb

# Constraints of the layout's own mode, scan_en free, without driving cells.
# The loads come before the parasitics, since a load set after them is
# timed wrongly until they are read again.
read_sdc $::env(MCG_VIEWS_WORK)/mcg_model.sdc
read_spef $layout/6_final.spef

write_timing_model -library_name mcg -cell_name mcg $::env(MCG_VIEWS_WORK)/mcg_$corner.lib
