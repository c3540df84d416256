# ============================================================================
# abstract.tcl  Partition abstract and placed model for the top's placement
# ============================================================================

# The placed partition already covers Metal1 to TopMetal1 with its rails,
# straps and macros, so the abstract written here, with every occupied layer
# blocked whole, is the routed partition's too. The top can then be placed
# while the partition is routed. Sign-off holds the LEF to the final layout.
source [file join [file dirname [info script]] setup.tcl]

set views [stage_dir views]
open_stage place
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}

# ----------------------------------------------------------------------------
# Placed model, one corner a session
# ----------------------------------------------------------------------------
# The top's placement and its early sign-off time the partition's edge
# registers by this model, with ideal clocks. The tree and the routed model
# come later.
set placed [file join $views placed]
file mkdir $placed
set sdc_copy [file join $placed sdc]
file mkdir $sdc_copy
foreach sdc [glob [file join [file dirname $sdc_func] *.sdc]] {
  set in [open $sdc]
  set text [read $in]
  close $in
  set out [open [file join $sdc_copy [file tail $sdc]] w]
  puts -nonewline $out [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $out
}
read_constraints [file join $sdc_copy [file tail $sdc_func]]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_placed_$corner -cell_name $design \
  [file join $placed ${design}_$corner.lib]
