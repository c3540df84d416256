# ============================================================================
# hold.tcl  Top hold repair, one corner a session
# ============================================================================

# Run with CORNER=fast, then with CORNER=slow on the fast pass's database.
# With several corners loaded, the divided clocks get the slow corner's
# latency up to the divider at the fast corner too, and the repair would
# mend misses that sign-off does not see. A fast pass alone left the slow
# corner at -0.937 ns (run 011): the divider's run flag, clocked at the
# trunk's end, launches 1.9 ns ahead of the staging registers that it
# reaches there, against 1.0 ns at the fast corner.
source [file join [file dirname [info script]] setup.tcl]

if { $corner eq "fast" } {
  set saved hold_fast
  open_stage cts
} else {
  set saved hold
  open_stage hold_fast
}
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
save_stage $saved
report_stage $saved
