# ============================================================================
# hold.tcl  Top hold repair at the fast corner
# ============================================================================

# Run with CORNER=fast. With several corners loaded, the divided clocks get
# the slow corner's latency up to the divider at the fast corner too, and
# the repair would mend misses that sign-off does not see.
source [file join [file dirname [info script]] setup.tcl]

open_stage cts
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
estimate_parasitics -placement

# Shift paths share the flops with functional ones, so scan_en and
# test_mode stay free and both modes' paths get hold buffers.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

set_case_analysis 0 $test_ports
estimate_parasitics -placement
save_stage hold
report_stage hold
