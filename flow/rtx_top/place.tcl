# ============================================================================
# place.tcl  Top placement and placed timing
# ============================================================================

set placed_partition 1
source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
read_constraints $sdc_func
set_dont_use $dont_use

# The functional mode holds scan_en and test_mode by case analysis, and the
# repair then leaves their nets alone. Both switch in scan shift and load
# every clock gate, so they are freed for placement and repair and held
# again for the timing reports.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# ----------------------------------------------------------------------------
# Port buffers and global placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# repair_design builds the fanout trees for slew and load only, so a select
# that reaches the whole register file leaves it as a chain of the smallest
# buffers. The functional mode is held again for this repair.
set_case_analysis 0 $test_ports
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage place
report_stage place
save_layout_image [file join [stage_dir place] layout.png] 2600
