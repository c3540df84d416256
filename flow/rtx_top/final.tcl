# ============================================================================
# final.tcl  Top fill, layout stream and extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib final.tcl]

open_stage hold_fix
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set lefs [list $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set gds_files $kit_gds_files
foreach macro $macros {
  lappend lefs $kit_root/sg13g2_sram/lef/$macro.lef
  lappend gds_files [kit_macro_gds $macro]
}
lappend lefs {*}$extra_lefs
lappend gds_files [file join $build_root rtx_partition final rtx_partition.gds]
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
# Run 014 left two nets over the rule after one round: later rounds get the
# diodes that the first one could not place. Runs 017 and 018 went 138 -> 4
# -> 1 and 154 -> 3 -> 1 nets, and the last net
# (clknet_3_0__leaf_u_interleaver.u_port3.command_clk, ratio 204 against
# 200 on Metal2) stayed through every later round, each of which inserted
# one diode and routed again (about 15 minutes a round). Its leaf driver
# stands 246 um north of two of its flops, and global routing gave that
# run to Metal2 (guide x 4636.8-4644.0, y 1051.2-1303.2 um), which ends on
# command_data[7]/CLK; the router joined the diodes to the net on Metal3,
# so no diode shares the Metal2 piece with the gate. A net that stays over
# the rule after a round therefore gets its long Metal2 guides lifted to
# Metal4 (Metal3 guides added at both ends for the via stacks), loses its
# wire, and is routed again on those guides; the rounds stop when none is
# left, or when a round leaves the same nets as the one before and they
# were lifted already.
proc lift_metal2_runs { names } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lifted 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      puts "antenna: no net named $name in the database, not lifted"
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    set new {}
    set runs 0
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested
      set width [expr {$x1 - $x0}]
      # a vertical Metal2 run over ten global-routing cells
      if { $layer eq "Metal2" && $y1 - $y0 > 10 * $width } {
        lappend new [list Metal4 Metal4 $x0 $y0 $x1 $y1 $congested]
        lappend new [list Metal3 Metal4 $x0 $y0 $x1 [expr {$y0 + $width}] $congested]
        lappend new [list Metal3 Metal4 $x0 [expr {$y1 - $width}] $x1 $y1 $congested]
        puts "antenna: $name Metal2 run x [expr {$x0 / 1000.0}] y [expr {$y0 / 1000.0}]-[expr {$y1 / 1000.0}] um lifted to Metal4"
        incr runs
      } else {
        lappend new $guide
      }
    }
    if { $runs == 0 } {
      puts "antenna: $name has no long Metal2 run to lift"
      continue
    }
    $net clearGuides
    foreach guide $new {
      lassign $guide layer via x0 y0 x1 y1 congested
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr lifted
  }
  return $lifted
}

proc top_antenna_rounds { rounds } {
  set dir [stage_dir final]
  set previous {}
  set lifted {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set report $dir/antenna_round$round.rpt
    if { [check_antennas -report_file $report] == 0 } {
      return
    }
    set text [read [set file [open $report]]]
    close $file
    set nets [lsort [regexp -all -inline -line {^Net: \S+} $text]]
    if { $nets eq $previous } {
      set names [lmap net $nets { lindex $net 1 }]
      set names [lmap name $names { if { $name in $lifted } continue; set name }]
      if { [llength $names] == 0 } {
        puts "antenna round $round: the same [llength $nets] nets as round [expr {$round - 1}], lifted already, no further round"
        break
      }
      if { [lift_metal2_runs $names] == 0 } {
        puts "antenna round $round: the same [llength $nets] nets as round [expr {$round - 1}], none to lift, no further round"
        break
      }
      lappend lifted {*}$names
    } else {
      repair_antennas $::antenna_cell -iterations 1 -ratio_margin 30
    }
    set previous $nets
    detailed_route -output_drc $dir/drc_round$round.rpt -verbose 1
  }
  if { [check_antennas -report_file $dir/antenna_left.rpt] != 0 } {
    puts "antenna violations remain, see $dir/antenna_left.rpt"
  }
}
# The banks' inputs get the SRAM share check of the partition's final
# stage. It does not reach nets across a partition's edge, where the two
# markers of run 020's strict deck stand (x 2891.2 y 2190.4 and x 2915.9
# y 2039.0 um, from Metal4 up): the partition's abstract gives its pins no
# gate area, diffusion or internal metal, so check_antennas has nothing
# to add up on the partition's side.
repair_macro_inputs
top_antenna_rounds 5
report_macro_inputs

# Filler cells, the largest first. With sg13g2_fill_1 and sg13g2_fill_2
# alone, run 017's layout held 3,849,203 sg13g2_fill_2 and 16,577
# sg13g2_fill_1 (3,921,828 instances in all), and sign-off's well deck
# (tables nwell and nbulay) was still building its connectivity after
# two hours on one core, where the partition's took under five minutes.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
finish_level $gds_files $lefs

report_extracted final
check_antennas -report_file [file join [stage_dir final] antenna.rpt]
save_layout_image [file join [stage_dir final] layout.png] 2600
