# Timing view of the routed isb_core for one corner, in a session of its own
#
# write_timing_model counts an input's driving cell into every arc, so the view is
# written from the functional constraints without set_driving_cell.
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
    slow { set stdcell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ { set stdcell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    fast { set stdcell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
}
read_liberty $lib_dir/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $::env(SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_corner.lib
read_db $::env(CORE_ODB)

set file [open $::env(CORE_FLOW_DIR)/func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set view_sdc $::env(VIEW_DIR)/isb_core_views_$corner.sdc
set file [open $view_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $view_sdc

# Parasitics from extraction; a development view before routing estimates them.
if {$::env(CORE_SPEF) ne ""} {
    read_spef $::env(CORE_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name isb_core_$corner $::env(VIEW_DIR)/isb_core_$corner.lib
