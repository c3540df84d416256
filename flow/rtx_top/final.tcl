# ============================================================================
# final.tcl  Top fill, layout stream and extracted timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root lib final.tcl]

# The partition is timed by its routed views, as sign-off times it, not by
# the models of its built tree that the stages before routing read.
set extra_libs [list [file join $partition_views rtx_partition_$corner.lib]]
set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source [file join $flow_root rtx_top eco_nets.tcl]
source [file join $flow_root lib antenna.tcl]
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

proc top_antenna_rounds { rounds {tag round} } {
  set dir [stage_dir final]
  set previous {}
  set lifted {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set report $dir/antenna_$tag$round.rpt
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
    detailed_route -output_drc $dir/drc_$tag$round.rpt -verbose 1
  }
  if { [check_antennas -report_file $dir/antenna_left.rpt] != 0 } {
    puts "antenna violations remain, see $dir/antenna_left.rpt"
  }
}
# The banks' inputs get the SRAM share check of the partition's final
# stage. Neither check reaches the gates behind a partition's input pins:
# the partition's abstract gives its pins no gate area, diffusion or
# internal metal. The partition's final stage puts a diode behind each of
# its input ports instead (add_input_port_diodes in flow/lib/antenna.tcl).
repair_macro_inputs
top_antenna_rounds 5
# Gates within 10% of a cumulative rule get a diode (flow/lib/antenna.tcl)
# before the setup pass, so that it sizes for the diodes' load, and the
# kit's rule is checked again on what was routed.
if { [repair_antennas_near_rule $strict_antenna_scale near] > 0 } {
  top_antenna_rounds 2 near_round
}

# ----------------------------------------------------------------------------
# Setup after the antenna rounds, on the extraction
# ----------------------------------------------------------------------------
# Run 025's hold stage read +0.101 ns of setup at the slow corner on its
# extraction; its final stage, after four antenna rounds (134, 17, 5 nets),
# read -0.076 ns (4 endpoints, -0.277 ns in all), from
# u_interleaver.u_port4.read_lane[0] to u_staging.gen_line[2] byte_q[3]:
# its flop (sg13g2_sdfrbpq_1) drove 126 fF in 0.869 ns, an sg13g2_nand2_2
# 252 fF in 1.019 ns and an sg13g2_inv_1 113 fF in 0.584 ns. The diodes
# and rerouted wires had loaded gates that the stages before sized for
# shorter wires. Here the layout is extracted in a child session, and on
# each path below the margin every stage that takes 0.2 ns or more is
# given drive by the load it sees on the extraction:
#   - an inverter or buffer goes to the smallest size that drives at most
#     30 fF a unit of drive (sg13g2_inv_1 at 113 fF becomes sg13g2_inv_4);
#   - any other cell with 60 fF or more gets a buffer beside it, sized by
#     the same rule (4 to 16), that takes over all its loads;
#   - any other cell below 60 fF goes to its next size, where there is one.
# The changed nets are routed again, and the antenna rounds repeat on them.
# Up to three rounds run, until the margin is met and no output stands
# over its limit.
set setup_fix_margin 0.02

# The same rounds mend each output whose load stands over its capacitance
# limit on this extraction: the partitions' port diodes and the antenna
# rounds' reroutes come after the trim stage's load check (trim.tcl) and
# lengthen wires. A data cell goes to its next size, and a later round
# takes it further if that is not enough; a clock net's driver, a fixed
# cell and a cell without a larger size are left, and listed in
# setup_fix.txt.

proc fix_extract_apart { odb spef } {
  set dir [file dirname $spef]
  set script [open $dir/setup_fix_extract.tcl w]
  puts $script "source [list $::level_setup]"
  puts $script "read_kit_libs [list $::corner] [list $::macros] [list $::extra_libs]"
  puts $script "read_db [list $odb]"
  puts $script "set_kit_rc"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file [list $::kit_rcx_rules]"
  puts $script "adjust_rc -cc_factor $::cap_scale($::corner) -gndc_factor $::cap_scale($::corner)"
  puts $script "write_spef [list $spef.tmp]"
  close $script
  exec openroad -threads [ord::thread_count] -no_init -exit -log $dir/setup_fix_extract.log \
    $dir/setup_fix_extract.tcl > $dir/setup_fix_extract.out 2>@1
  if { ![file exists $spef.tmp] } {
    error "final: no SPEF from the extraction, see $dir/setup_fix_extract.log"
  }
  file rename -force $spef.tmp $spef
}

# Cell family and drive of a kit cell: sg13g2_nand2_2 -> nand2 2
proc cell_drive { master } {
  if { [regexp {^sg13g2_(.+)_([0-9]+)$} $master -> family drive] } {
    return [list $family $drive]
  }
  return {}
}

proc kit_sizes { family } {
  set sizes {}
  foreach cell [get_lib_cells -quiet sg13g2_${family}_*] {
    set name [get_name $cell]
    if { [regexp "^sg13g2_${family}_(\[0-9\]+)\$" $name -> drive] && $name ni $::dont_use } {
      lappend sizes $drive
    }
  }
  return [lsort -integer -unique $sizes]
}

# The smallest size that drives at most 30 fF a unit, or the largest
proc size_for_load { sizes load_ff } {
  foreach size $sizes {
    if { $load_ff <= 30.0 * $size } {
      return $size
    }
  }
  return [lindex $sizes end]
}

# Driver stages of the failing paths, read from the report: output pin,
# cell, load (fF) and stage delay (ns). A line of an output pin reads
# "cap delay time edge pin (cell)"; an input pin's has no capacitance.
proc failing_stages { report margin } {
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -fields {capacitance} -digits 4 > $report
  set stages [dict create]
  set paths 0
  set unknown 0
  set file [open $report]
  set start ""
  set in_data 0
  while { [gets $file line] >= 0 } {
    if { [regexp {^Startpoint: (\S+)} $line -> start] } {
      incr paths
      set in_data 0
      continue
    }
    if { [string match "*data arrival time*" $line] } {
      set in_data 0
      continue
    }
    if { ![regexp {^\s+(?:([0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} \
             $line -> cap delay time pin cell] } {
      continue
    }
    # the data part starts at the startpoint's output (a flop's Q) or port
    if { !$in_data } {
      if { $pin eq $start || ([string first "$start/" $pin] == 0 && $cap ne "") } {
        set in_data 1
      } else {
        continue
      }
    }
    if { $cap eq "" || ![string match sg13g2_* $cell] } {
      continue
    }
    set inst_pin [get_pins -quiet $pin]
    if { $inst_pin eq "" } {
      incr unknown
      continue
    }
    # the report gives the library's unit of capacitance; the rules use fF
    set cap [expr {$cap * [sta::unit_scale capacitance] / 1e-15}]
    if { ![dict exists $stages $pin] || [lindex [dict get $stages $pin] 2] < $delay } {
      dict set stages $pin [list $cell $cap $delay]
    }
  }
  if { $unknown > 0 } {
    puts "final: $unknown stage lines name a pin that get_pins does not find"
  }
  close $file
  puts "final: $paths paths below $margin ns, [dict size $stages] driver stages on them"
  return $stages
}

proc drive_failing_stages { stages round } {
  set block [ord::get_db_block]
  set count 0
  dict for {pin entry} $stages {
    lassign $entry cell cap delay
    if { $delay < 0.2 } {
      continue
    }
    set sta_pin [get_pins $pin]
    set inst_name [get_full_name [get_cells -of_objects $sta_pin]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      continue
    }
    # the clock tree is the tree stage's; only data cells are changed
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isFixed] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set parts [cell_drive $master]
    if { $parts eq "" } {
      continue
    }
    lassign $parts family drive
    set sizes [kit_sizes $family]
    if { $family in {inv buf} } {
      set size [size_for_load $sizes $cap]
      if { $size > $drive } {
        replace_cell $inst_name sg13g2_${family}_$size
        incr count
        puts [format "final: %s %s at %.1f fF, %.3f ns, now %s" $inst_name $master $cap $delay sg13g2_${family}_$size]
      }
    } elseif { $cap >= 60.0 } {
      set size [size_for_load [kit_sizes buf] $cap]
      set size [expr {max($size, 4)}]
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      if { [llength $loads] == 0 } {
        continue
      }
      lassign [$inst getLocation] x y
      incr count
      insert_buffer -buffer_cell sg13g2_buf_$size -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name setup_fix_${round}_$count -net_name setup_fix_net_${round}_$count
      puts [format "final: %s %s at %.1f fF, %.3f ns, sg13g2_buf_%d beside it" $inst_name $master $cap $delay $size]
    } else {
      set larger [lmap size $sizes { if { $size <= $drive } continue; set size }]
      if { [llength $larger] > 0 } {
        replace_cell $inst_name sg13g2_${family}_[lindex $larger 0]
        incr count
        puts [format "final: %s %s at %.1f fF, %.3f ns, now %s" $inst_name $master $cap $delay \
          sg13g2_${family}_[lindex $larger 0]]
      }
    }
  }
  return $count
}

# Outputs over their capacitance limit, read from the report as
# {pin load limit} triples (pF). A line that says VIOLATED and does not
# parse stops the stage.
proc loaded_outputs { report } {
  report_check_types -max_capacitance -violators -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  set loaded {}
  foreach line [split $text \n] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)\s*$} $line -> pin limit cap] } {
      error "final: unparsed line in $report: $line"
    }
    lappend loaded $pin $cap $limit
  }
  return $loaded
}

proc drive_loaded_outputs { loaded summary } {
  set block [ord::get_db_block]
  set count 0
  foreach {pin cap limit} $loaded {
    set sta_pin [get_pins -quiet $pin]
    if { $sta_pin eq "" } {
      error "final: $pin, over its capacitance limit, is not found"
    }
    set inst_name [get_full_name [get_cells -of_objects $sta_pin]]
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    set net [[sta::sta_to_db_pin $sta_pin] getNet]
    set parts [cell_drive $master]
    set larger {}
    if { $parts ne "" } {
      lassign $parts family drive
      set larger [lmap size [kit_sizes $family] { if { $size <= $drive } continue; set size }]
    }
    if { $inst eq "NULL" || [$inst isFixed] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")
         || [llength $larger] == 0 } {
      puts $summary [format "left: %s (%s) at %.4f pF against %.4f pF" $pin $master $cap $limit]
      continue
    }
    set new sg13g2_${family}_[lindex $larger 0]
    replace_cell $inst_name $new
    incr count
    puts $summary [format "load: %s %s at %.4f pF against %.4f pF, now %s" $pin $master $cap $limit $new]
  }
  return $count
}

proc final_setup_fix { margin rounds } {
  set dir [stage_dir final]
  set summary [open $dir/setup_fix.txt w]
  for { set round 1 } { $round <= $rounds } { incr round } {
    write_db $dir/setup_fix_$round.odb
    set spef $dir/setup_fix_$round.$::corner.spef
    fix_extract_apart $dir/setup_fix_$round.odb $spef
    read_spef $spef
    set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set loaded [loaded_outputs $dir/setup_fix_${round}_loaded.rpt]
    set line [format "round %d: setup %.3f ns before, %d outputs over the capacitance limit" \
      $round $wns [expr {[llength $loaded] / 3}]]
    puts $line
    puts $summary $line
    report_checks -path_delay max -group_path_count 5 -fields {capacitance slew} -digits 3 \
      > $dir/setup_fix_${round}_before.rpt
    file delete $dir/setup_fix_$round.odb
    if { $wns >= $margin && [llength $loaded] == 0 } {
      break
    }
    set stages {}
    if { $wns < $margin } {
      set stages [failing_stages $dir/setup_fix_${round}_paths.rpt $margin]
    }
    global_route -start_incremental
    set before [top_snapshot]
    set changed [drive_failing_stages $stages $round]
    puts $summary "round $round: [dict size $stages] driver stages on the failing paths, $changed changed"
    set resized [drive_loaded_outputs $loaded $summary]
    puts $summary "round $round: $resized outputs over the capacitance limit resized"
    incr changed $resized
    if { $changed == 0 } {
      global_route -end_incremental
      break
    }
    detailed_placement
    check_placement
    set nets [top_changed_nets $before]
    puts $summary "round $round: nets routed again: [llength $nets]"
    foreach net $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $dir/drc_setup_fix_$round.rpt -verbose 1
    top_antenna_rounds 3 setup_fix_${round}_round
  }
  close $summary
}

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
# scan_en and test_mode held as sign-off's functional mode holds them
set_case_analysis 0 [get_ports {scan_en test_mode}]
final_setup_fix $setup_fix_margin 3
unset_case_analysis [get_ports {scan_en test_mode}]

# Gates that the setup pass routed again, or whose first diode joined their
# wire above the layer where they come within 10% of a rule, get a diode
# here, and what is left is reported.
if { [repair_antennas_near_rule $strict_antenna_scale near_after_setup] > 0 } {
  top_antenna_rounds 2 near_after_setup_round
}
report_antennas_near_rule $strict_antenna_scale near_left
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
