# ============================================================================
# check_clock_tree_late_gate.tcl  Late clock gate inside partition 2
# ============================================================================

# One clock gate of u_partition2 is given a delay 2 ns longer than the latest
# clock arrival of the design, so its registers become the latest sinks of
# clk_port whatever the layout's own tree.
worst_slack -max
set latest 0.0
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    set latest [expr {max($latest, $arrival)}]
  }
}

set gate  [get_full_name [lindex [get_cells -filter "ref_name == sg13g2_slgcp_1" u_partition2/*] 0]]
set delay [expr {$latest + 2.0}]
puts [format "late gate: %s, %.3f ns" $gate $delay]
set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] $delay
