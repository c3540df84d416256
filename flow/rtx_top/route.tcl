# ============================================================================
# route.tcl  Top global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage hold
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set dir   [stage_dir route]
source [file join $flow_root lib pre_route.tcl]
repair_before_routing

# ----------------------------------------------------------------------------
# Antenna cells at the partitions' edges
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna values, so a long top wire
# into one of its inputs, or out of one of its outputs into a top gate,
# passes the router's check and can break the rule in the layout. Each such
# pin and gate gets a diode beside it before global routing.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode { net x y } {
  set diode [odb::dbInst_create $::block $::diode_master antenna_partition_$::diodes]
  incr ::diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rtx_partition" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 8.0]}]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster] } {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "partition antenna cells: $diodes"
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Crowding Metal2 slows the detailed router most, so Metal2 and Metal3 keep
# a large share of their tracks free.
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -congestion_iterations 100 -congestion_report_file $dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Setup repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
# Extraction after routing gave the SRAMs' data outputs 90 fF against
# their 64 fF limit, so slew and load are repaired with a margin.
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

set_case_analysis 0 $test_ports
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each round checks every net, which takes most of an hour at this size,
# so the top has one round here and one after detailed routing.
repair_antennas $antenna_cell -iterations 1 -ratio_margin 30
detailed_placement
check_placement
global_connect
check_antennas -report_file $dir/antenna_global.rpt

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $dir/drc.rpt -verbose 1
check_antennas -report_file $dir/antenna.rpt

save_stage route
save_layout_image [file join $dir layout.png] 2600
