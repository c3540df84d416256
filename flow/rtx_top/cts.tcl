# ============================================================================
# cts.tcl  Top clock trunk, clock trees and setup repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place
read_constraints $sdc_func
set_dont_use $dont_use
set block [ord::get_db_block]
set dir   [stage_dir cts]

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------------
# Clock root in the bank channel
# ----------------------------------------------------------------------------
set north_low  Inf
set south_high -Inf
set west       Inf
set east       -Inf
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  if { [$inst getOrient] eq "R0" } {
    set north_low [expr {min($north_low, [$box yMin])}]
  } else {
    set south_high [expr {max($south_high, [$box yMax])}]
  }
}
set root_x [expr {($west + $east) / 2}]
set root_y [expr {($north_low + $south_high) / 2}]
puts [format "clock root at %.1f %.1f um" [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# ----------------------------------------------------------------------------
# Divider beside the root
# ----------------------------------------------------------------------------
# The divider's gates and counter are drawn to the root, so that clk_port
# and clk_sym branch off the trunk's end together with clk_il.
set divider {}
foreach inst [$block getInsts] {
  if { [string match u_clock_reset.* [$inst getName]] \
      && ![string match *u_buffer_* [$inst getName]] } {
    lappend divider $inst
  }
}
foreach inst $divider index [lsearch -all $divider *] {
  set x [expr {$root_x + [dbu [expr {($index % 6) * 6.0 - 15.0}]]}]
  set y [expr {$root_y + [dbu [expr {($index / 6) * 3.78 - 7.56}]]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Unbranched clk_il trunk from the southwest entry
# ----------------------------------------------------------------------------
# Each buffer is put on the port's net, so it drives the one before it. The
# first, at the root, takes every clk_il load. The trunk runs north from the
# pin, then east along the bank channel.
set pin_box [[lindex [[$block findBTerm clk_il] getBPins] 0] getBBox]
set port_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set port_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set spacing [dbu 800.0]

set points [list [list $root_x $root_y]]
for { set x [expr {$root_x - $spacing}] } { $x > $port_x } { set x [expr {$x - $spacing}] } {
  lappend points [list $x $root_y]
}
for { set y $root_y } { $y - $port_y > [dbu 100.0] } { set y [expr {$y - $spacing}] } {
  lappend points [list $port_x $y]
}

# The tree builder skips a net that one of its own buffers already drives,
# and it takes buffers that repair inserted for its own. The trunk and the
# gate drivers are therefore marked as netlist cells.
proc drive_net { net_name location name } {
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] \
    -location $location -buffer_name $name -net_name $name
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if { [string match $name* [[$iterm getInst] getName]] } {
      set inst [$iterm getInst]
      $inst setSourceType NETLIST
      return $inst
    }
  }
  error "no buffer $name found on $net_name"
}

set trunk {}
foreach point $points {
  lappend trunk [drive_net clk_il [lmap value $point {ord::dbu_to_microns $value}] clk_il_trunk]
}
set root_net [[[lindex $trunk 0] findITerm X] getNet]
puts "clock trunk: [llength $trunk] buffers, root net [$root_net getName]"

# The divider gates are sg13g2_slgcp_1, too weak for a tree's first wire,
# so each drives a strong buffer beside it.
foreach gate {u_clock_reset.u_gate_port.u_cell u_clock_reset.u_gate_sym.u_cell} {
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  set location [lmap value [[$block findInst $gate] getLocation] {ord::dbu_to_microns $value}]
  lappend trunk [drive_net [$net getName] $location [string map {. _} $gate]_driver]
}
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees below the root and every clock gate
# ----------------------------------------------------------------------------
# With a list of nets the tree builder leaves the trunk alone, and a net
# behind a clock gate gets a tree only when it is listed.
proc driven_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}
set clock_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    set gated [driven_net $inst GCLK]
    if { $gated ne "NULL" && ![string match *u_clock_reset* [$inst getName]] } {
      lappend clock_nets [$gated getName]
    }
  }
}
foreach inst [lrange $trunk end-1 end] {
  lappend clock_nets [[driven_net $inst X] getName]
}
puts "clock nets: [llength $clock_nets]"

# The trees span up to 4 mm from the root, so sg13g2_buf_16 repeaters stand
# 400 um apart; with sg13g2_buf_8 every 200 um the insertion was 7.4 ns.
# Clock gates count as macro sinks, which the builder otherwise clusters
# over 1.5 mm on one sg13g2_buf_4.

clock_tree_synthesis -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 400 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# A skipped net keeps its whole fanout on one driver.
foreach name $clock_nets {
  set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
  if { $loads > 8 } {
    error "clock net $name has $loads loads after the tree was built"
  }
}

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $dir/clock_skew.rpt

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold is repaired in a session of its own at the fast corner, since with
# several corners loaded the divided clocks get the slow corner's latency.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement
global_connect

set_case_analysis 0 $test_ports
estimate_parasitics -placement
save_stage cts
report_stage cts
save_layout_image [file join $dir layout.png] 2600
