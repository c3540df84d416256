# ============================================================================
# eco.tcl  Top repairs on the routed database, extracted parasitics
# ============================================================================

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]

# The routed partition's own timing views, one corner each, take the place
# of the models of its built tree that the earlier stages used.
read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir route $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# With both corners loaded, the divided clocks get the slow corner's latency
# up to their dividers at the fast corner too. That can only add hold
# buffers that sign-off, one corner at a time, would not ask for.
# Extraction gave the top's long scheduler-to-bank-port paths up to 0.8 ns
# less setup slack than the global-route estimates (run 014), so the top's
# ECO repairs setup before hold.
run_eco {slow fast} 0.05 0.05
save_stage eco
report_eco {slow fast}
save_layout_image [file join [stage_dir eco] layout.png] 2600
