# ============================================================================
# polish.tcl  Top: last repairs on the routed size-only database
# ============================================================================
# Sign-off's timing checks on run 016's size-only database (resize.tcl) left
# three kinds of miss, each on the extraction of the routed layout:
#   - slew on the nets that feed the same input pin of three partitions: one
#     sg13g2_buf_4 drives 4 to 6 mm of wire (net22610: x 1998 to 6078 um),
#     up to 3.08 ns at the far antenna cell against 2.507 ns. The ECO stage
#     had judged the nets that it buffered on placement estimates, which are
#     short of a routed wire's detours; a load of 308 fF on a buf_1 likewise;
#   - clock slew on two register clock pins behind an sg13g2_buf_16 leaf
#     driver whose net is long (239.6 ps at the typical corner against 150);
#   - setup -0.080 ns on 2 endpoints of the register read multiplexer.
# This stage repairs slew and load with a wider margin than the ECO stage,
# splits each clock leaf net whose sinks stand over the slew bound between
# the driver and a copy of it (the same master on the same input net, so
# both halves keep the leaf's latency), then sizes for setup and repairs
# hold, all on the extraction of the routed layout, and routes again only
# the nets whose pins changed. Run 018's final layout still had fanout 9 at
# the parent of a split leaf and 2.727 ns at one partition-input antenna
# cell: a full parent is now split first. A rule that buffered
# partition-input nets within 15% of the slew limit was removed: it fired
# on nothing at its bound on run 025's layout, and at a lowered bound it
# raised the slew at 7 of the 16 pins it named (record 025). The trim stage
# upsizes the drivers of those nets instead.

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]
source [file join $flow_root rtx_top eco_nets.tcl]

# Sign-off's capacitance scale at each corner of this session
array set cap_scale {slow 1.12 fast 0.88}
# Clock-pin slew that the slow corner may give: sign-off allows 150 ps at the
# typical corner; run 016's two pins over it read 0.297 ns on this flow's
# slow extraction and 239.6 ps typical at sign-off (0.81 of it), so 0.18 ns
# slow stands for about 146 ps typical.
set clock_slew_slow 0.18
# Margins of the slew and load repair, in percent of the limit. The ECO stage
# used 10 on placement estimates and its routed result missed by up to 23%.
set slew_margin 30
set cap_margin  20
# ----------------------------------------------------------------------------
# Extraction, one SPEF a corner, in a child session (see resize.tcl)
# ----------------------------------------------------------------------------
proc polish_extract_apart { stage corners prefix } {
  set dir [stage_dir polish]
  set script [open $dir/extract.tcl w]
  puts $script "source [list $::level_setup]"
  puts $script "open_stage [list $stage]"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file [list $::kit_rcx_rules]"
  set scale 1.0
  foreach corner $corners {
    set factor [expr {$::cap_scale($corner) / $scale}]
    puts $script "adjust_rc -cc_factor $factor -gndc_factor $factor"
    puts $script "write_spef [list $prefix.$corner.spef.tmp]"
    set scale $::cap_scale($corner)
  }
  close $script
  exec openroad -threads [ord::thread_count] -no_init -exit -log $dir/extract.log $dir/extract.tcl \
    > $dir/extract.out 2>@1
  foreach corner $corners {
    if { ![file exists $prefix.$corner.spef.tmp] } {
      error "polish: no $corner SPEF from the extraction, see $dir/extract.log"
    }
    file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
  }
}

proc polish_extract_here { corners prefix } {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  set scale 1.0
  foreach corner $corners {
    set factor [expr {$::cap_scale($corner) / $scale}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $prefix.$corner.spef
    set scale $::cap_scale($corner)
  }
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# The resizer needs a parasitics source of its own before the SPEF is read;
# edits outside it leave its parasitics invalid (EST-0104) until this again.
proc polish_annotate { corners prefix } {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Clock leaf nets over the slew bound
# ----------------------------------------------------------------------------
# Each buffer that drives a flop's clock pin over the bound gets a copy of
# the same master on its own input net; the sinks are cut in two halves along
# the longer side of their box, and the copy drives the second half. Driver
# and copy each stand at their half's centre and are legalized afterwards.
# The partitions' and SRAMs' clock pins are left out: a copy on a partition's
# clock pin moves that partition's insertion delay against the others', and
# run 016's SRAM clock pins passed sign-off's clock slew (0.217 ns at most at
# the fast corner against 0.38).
proc split_clock_leaves { limit } {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if { ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $limit } {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] [sta::sta_to_db_inst $cell]
      puts "polish: clock pin [get_full_name $pin] [format %.3f $slew] ns behind [get_full_name $cell]"
    }
  }
  set split 0
  dict for {name inst} $drivers {
    if { $inst eq "NULL" || $inst eq "" } {
      error "split_clock_leaves: $name has no database instance"
    }
    incr split [split_clock_driver $name $inst 0]
  }
  return $split
}

# Loads that count against Liberty's fanout limit of 8. Sign-off leaves the
# antenna diodes out of the count, and so does this.
set clock_fanout_limit 8
proc counted_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] eq $::antenna_cell } {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# One driver split. The copy adds a load to the driver's input net; run 018
# put a ninth load on a full parent (clkbuf_2_0_0 of gen_row[0].row_clk,
# fanout 9 against 8 at sign-off). A full parent is split first, by the same
# rule one level up (two levels at most), and the copy then goes on the
# input net that the driver has after that.
proc split_clock_driver { name inst depth } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  if { ![regexp {^sg13g2_buf_} [$master getName]] } {
    puts "polish: clock driver $name ([$master getName]) is not a buffer, left as it is"
    return 0
  }
  set in_net [[$inst findITerm A] getNet]
  set parents 0
  if { [llength [counted_loads $in_net]] >= $::clock_fanout_limit } {
    set parent ""
    foreach iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set parent [$iterm getInst]
      }
    }
    if { $parent eq "" || $depth >= 2 } {
      puts "polish: clock driver $name: its input net [$in_net getName] is full, left as it is"
      return 0
    }
    puts "polish: clock driver $name: its input net [$in_net getName] is full, [$parent getName] is split first"
    set parents [split_clock_driver [$parent getName] $parent [expr {$depth + 1}]]
    set in_net [[$inst findITerm A] getNet]
    if { [llength [counted_loads $in_net]] >= $::clock_fanout_limit } {
      puts "polish: clock driver $name: its input net [$in_net getName] is still full, left as it is"
      return $parents
    }
  }
  set out_net [[$inst findITerm X] getNet]
  if { [llength [counted_loads $out_net]] < 2 } {
    puts "polish: clock driver $name drives [llength [counted_loads $out_net]] sink, nothing to split"
    return $parents
  }
  # The diodes go with the sinks beside them.
  set loads [lmap iterm [$out_net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set iterm
  }]
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
  set axis 1
  if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
       [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] } {
    set axis 2
  }
  set loads [lsort -command [list compare_axis $axis] $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]
  set base "[string map {\\ {} [ _ ] _ . _ / _ $ _} $name]_copy"
  set copy [odb::dbInst_create $block $master $base]
  set branch [odb::dbNet_create $block ${base}_net]
  $branch setSigType CLOCK
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $branch
  }
  [$copy findITerm A] connect $in_net
  [$copy findITerm X] connect $branch
  place_at_centre $copy $second
  place_at_centre $inst $first
  puts "polish: clock leaf $name ([$master getName]) split, [llength $first] + [llength $second] sinks"
  lappend ::polish_changed_nets [$out_net getName]
  return [expr {$parents + 1}]
}

# A copy of a SPEF without the named nets. The nets whose pins were moved
# off keep their name, and their old routed network would otherwise be read
# onto the part that stays (the whole wire's capacitance on half the sinks);
# left out, they are estimated from placement like the new nets.
proc spef_without { source target names } {
  set drop [dict create]
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set in  [open $source r]
  set out [open $target.tmp w]
  set ids [dict create]
  set section ""
  set skipping 0
  set dropped 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*NAME_MAP*} $line] } {
      set section map
    } elseif { [string match {\*D_NET *} $line] } {
      set section nets
      set skipping [dict exists $ids [lindex $line 1]]
      if { $skipping } {
        incr dropped
      }
    } elseif { $section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> id name] } {
      set plain [string map {\\ {}} $name]
      if { [dict exists $drop $plain] } {
        dict set ids $id $plain
      }
    }
    if { !$skipping } {
      puts $out $line
    }
    if { $skipping && [string match {\*END*} $line] } {
      set skipping 0
    }
  }
  close $in
  close $out
  if { $dropped != [dict size $drop] } {
    set found [dict values $ids]
    set missing [lmap name [dict keys $drop] { if { $name in $found } continue; set name }]
    error "spef_without: [dict size $drop] nets named, $dropped found in $source; missing: $missing"
  }
  file rename -force $target.tmp $target
}

proc compare_axis { axis left right } {
  set a [lindex [$left getAvgXY] $axis]
  set b [lindex [$right getAvgXY] $axis]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

proc place_at_centre { inst iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set n [llength $iterms]
  $inst setLocation [expr {$x / $n}] [expr {$y / $n}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Slew left after repair_design
# ----------------------------------------------------------------------------
# repair_design judges the nets that it changes on placement estimates; a
# trial on run 016's size-only database left one 340 um net of an
# sg13g2_nand4_1 at 2.54 ns against 2.507 on the extraction. Each net whose
# loads still stand over the slew limit gets an sg13g2_buf_8 beside its
# driver, which then drives the wire.
proc buffer_slow_nets { report cell } {
  report_check_types -max_slew -violators > $report
  set text [read [set file [open $report]]]
  close $file
  set nets [dict create]
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set dbnet [sta::sta_to_db_net $net]
    if { $driver eq "" || [$dbnet getSigType] eq "CLOCK" } {
      puts "polish: slew at $name has no buffer driver to relieve, left as it is"
      continue
    }
    dict set nets [get_full_name $net] [list $net $driver]
  }
  set count 0
  dict for {name entry} $nets {
    lassign $entry net driver
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$inst getLocation] x y
    incr count
    insert_buffer -buffer_cell $cell -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name polish_slew_$count -net_name polish_slew_net_$count
    puts "polish: $name buffered beside [get_full_name $driver]"
  }
  return $count
}

# ----------------------------------------------------------------------------
# Weak gates that drive long nets on failing paths
# ----------------------------------------------------------------------------
# The ECO stage buffers single-strength drivers of long nets on the paths
# that fail on its estimates, but the estimates of the nets that it leaves
# or reroutes can fall short of the routed wire: run 025's ECO database read
# +0.052 ns before routing and -1.119 ns on its extraction, where an
# sg13g2_nand4_1 of the register read multiplexer drove 141 fF (2.064 ns)
# and an sg13g2_a21oi_2 143 fF (0.770 ns). Here every logic gate of drive 1
# or 2 (buffers are left to the sizing) that drives more than 150 um on a
# path failing on the extraction gets a buffer beside it that takes over its
# loads; the sizing pass after picks the buffer's strength.
proc polish_net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc polish_long_drivers { paths span cell } {
  set done [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths \
                      -endpoint_path_count 1 -slack_max 0] {
    # the path's pins from its endpoint back; the data part ends at the
    # startpoint's clock pin
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if { [string match */CLK $name] || [string match *_CLK $name] } {
        break
      }
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" || [dict exists $done [$net getName]] } {
        continue
      }
      dict set done [$net getName] 1
      if { ![regexp {_[12]$} $master] || [string match sg13g2_buf_* $master] } {
        continue
      }
      set length [polish_net_span $net]
      if { $length < $span } {
        continue
      }
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      if { [llength $loads] == 0 } {
        continue
      }
      lassign [$inst getLocation] x y
      incr count
      lappend ::polish_changed_nets [$net getName]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name polish_long_$count -net_name polish_long_net_$count
      puts [format "polish: %s (%s) drives %.0f um, buffer beside it" [$inst getName] $master $length]
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------
# The slow corner alone: slew, load and setup bind there, and with both
# corners in one session the divided clocks would get the slow corner's
# latency up to their gates at the fast corner too (see eco.tcl, "Passes"),
# and the hold repair below would buy buffers for misses that sign-off does
# not see. Fast-corner hold was repaired in the ECO stage's own session;
# this stage's sizing and buffers are not timed at the fast corner here.
read_kit_lefs $macros $extra_lefs
read_kit_corners {slow} $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir resize $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
define_process_corner -ext_model_index 0 X

set dir [stage_dir polish]
set summary [open $dir/summary.txt w]
set corners {slow}
polish_extract_apart resize $corners $dir/$design.resize
polish_annotate $corners $dir/$design.resize
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
puts $summary [eco_report $dir before]

set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental
set before [top_snapshot]

set ::polish_changed_nets {}
set split [split_clock_leaves $clock_slew_slow]
puts $summary "clock leaf nets split: $split"
foreach corner $corners {
  spef_without $dir/$design.resize.$corner.spef $dir/$design.split.$corner.spef $::polish_changed_nets
}
polish_annotate $corners $dir/$design.split

# Shift paths share the flops with functional ones, so scan_en and test_mode
# are left free while repairing.
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_ports
set buffered [buffer_slow_nets $dir/left_electrical.rpt sg13g2_buf_8]
unset_case_analysis $test_ports
puts $summary "nets buffered after repair_design: $buffered"
set long [polish_long_drivers 200 150.0 sg13g2_buf_4]
puts $summary "weak drivers of long nets buffered: $long"
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
set_dont_use $hold_cells
set_case_analysis 0 $test_ports
puts $summary [eco_report $dir repaired]
unset_case_analysis $test_ports
# POLISH_STOP=repair tries the repairs without placing or routing them.
if { [info exists ::env(POLISH_STOP)] && $::env(POLISH_STOP) eq "repair" } {
  close $summary
  error "POLISH_STOP=repair: stopped before placement and routing"
}

detailed_placement
check_placement
set nets [top_changed_nets $before]
puts $summary "nets routed again: [llength $nets]"
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
if { [llength $nets] > 0 } {
  detailed_route -output_drc $dir/drc.rpt -verbose 1
}
set_case_analysis 0 $test_ports
check_antennas -report_file $dir/antenna.rpt

save_stage polish
polish_extract_here $corners $dir/$design.polish
puts $summary [eco_report $dir after]
close $summary
save_layout_image [file join $dir layout.png] 2600
