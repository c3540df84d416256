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
# The divider's gates, counter and run flag, with the logic between them,
# are drawn to the root, so that clk_port and clk_sym branch off the
# trunk's end together with clk_il. The reset synchronizers stay with
# their own logic; drawn to the root with the divider, their outputs ran
# 3 mm back to the test multiplexers (recovery slack -2.3 ns).
proc sequential { inst } {
  return [string match {sg13g2_[sd]*f*} [[$inst getMaster] getName]]
}
proc fanin_logic { inst depth } {
  set found {}
  if { $depth == 0 } {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { [sequential $source] || [[$source getMaster] getName] eq "sg13g2_slgcp_1" \
        || [[$source getMaster] isBlock] } {
      continue
    }
    lappend found $source {*}[fanin_logic $source [expr {$depth - 1}]]
  }
  return $found
}
set divider {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { $name in {u_clock_reset.u_gate_port.u_cell u_clock_reset.u_gate_sym.u_cell} \
      || [string match {u_clock_reset.count*} $name] \
      || [string match {u_clock_reset.u_run_sync.*} $name] } {
    lappend divider $inst
  }
}
foreach inst $divider {
  lappend divider {*}[fanin_logic $inst 4]
}
set divider [lsort -unique $divider]
puts "divider cells drawn to the root: [llength $divider]"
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
set trunk_end [[[lindex $trunk 0] findITerm X] getNet]
puts "clock trunk: [llength $trunk] buffers"

# ----------------------------------------------------------------------------
# Clock root and divider
# ----------------------------------------------------------------------------
# The trunk's end drives the two divider gates and the root buffer, which
# takes every other clk_il load, so clk_port and clk_sym leave the trunk
# at the root rather than at a leaf of the clk_il tree. The counter and the
# run flag's synchronizer, which drive the gates' enables, stay on the
# trunk's end with them; behind the root's tree they were 3.0 ns late
# against the gates (clock gating slack -5.18 ns).
set divider_gates {u_clock_reset.u_gate_port.u_cell u_clock_reset.u_gate_sym.u_cell}
set divider_cells $divider_gates
foreach inst [$block getInsts] {
  if { [string match {u_clock_reset.count*} [$inst getName]] \
      || [string match {u_clock_reset.u_run_sync.*} [$inst getName]] } {
    lappend divider_cells [$inst getName]
  }
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_il_root]
$root_buffer setLocation [expr {$root_x + [dbu 20.0]}] $root_y
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_il_root]
$root_net setSigType CLOCK
foreach iterm [$trunk_end getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] ni $divider_cells } {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $trunk_end
[$root_buffer findITerm X] connect $root_net
lappend trunk $root_buffer

# The divider gates are sg13g2_slgcp_1, too weak for a tree's first wire,
# so each drives a strong buffer beside it.
foreach gate $divider_gates {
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
# behind a clock gate gets a tree only when it is listed. Without the list
# it balanced the trunk's end against the root's whole tree and put 46
# delay buffers ahead of the divider (clk_port insertion 13.3 ns).
proc driven_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}
set clock_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    set gated [driven_net $inst GCLK]
    if { $gated ne "NULL" && [$inst getName] ni $divider_gates } {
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

# ----------------------------------------------------------------------------
# Gated and free registers of each tree in step
# ----------------------------------------------------------------------------
# Each listed net is a tree of its own, so the builder does not balance the
# registers behind a clock gate against the free ones of the same root,
# which come about a gate and a subtree earlier. The free registers' tree
# gets sg13g2_buf_4 stages ahead of it for the mean difference.
proc climb { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 60 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
      return [list gate $inst]
    }
    if { [string match clkbuf_regs_* [$inst getName]] } {
      return [list regs $inst]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [list none $inst]
    }
    set net [$input getNet]
  }
  return [list none ""]
}

proc balance_free_registers {} {
  set ::clock_tree_built 1
  read_constraints $::sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]
  array unset free
  array unset gated
  foreach clock {clk_il clk_port clk_sym} {
    if { ![dict exists $latencies $clock] } {
      continue
    }
    dict for {pin corners} [dict get $latencies $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        continue
      }
      set seconds [lindex [dict values $corners] 0]
      lassign [climb $iterm] kind inst
      if { $kind eq "regs" } {
        lappend free([$inst getName]) $seconds
      } elseif { $kind eq "gate" } {
        lappend gated($clock) $seconds
      }
      if { $kind eq "regs" } {
        set regs_clock([$inst getName]) $clock
      }
    }
  }
  foreach root [array names free] {
    set clock $regs_clock($root)
    if { ![info exists gated($clock)] } {
      continue
    }
    set free_mean  [expr {[tcl::mathop::+ {*}$free($root)] / [llength $free($root)]}]
    set gated_mean [expr {[tcl::mathop::+ {*}$gated($clock)] / [llength $gated($clock)]}]
    set stages [expr {int(round(($gated_mean - $free_mean) / 0.12e-9))}]
    puts [format "balance %s under %s: free %.3f ns (%d), gated %.3f ns (%d), %d stages" \
      $clock $root [expr {$free_mean * 1e9}] [llength $free($root)] \
      [expr {$gated_mean * 1e9}] [llength $gated($clock)] $stages]
    set inst [$::block findInst $root]
    set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$inst findITerm A] getNet] getName]] \
        -load_pins [get_pins $root/A] -location $location \
        -buffer_name ${root}_delay -net_name ${root}_delay
    }
  }
}
balance_free_registers
detailed_placement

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
