# ============================================================================
# eco.tcl  Top repairs on the routed database, one mode and corner a session
# ============================================================================
# The partition's ECO stage (flow/lib/eco.tcl, run_eco) judges its repairs on
# one nominal extraction, and the nets that the repairs create on wire-load
# models (EST-0027). At the top that went wrong in run 014: repair_design put
# chains of sg13g2_buf_1 on the register read multiplexer's selects, each
# driving up to 600 fF once routed, and setup went from -0.798 ns to -2.114 ns
# at sign-off. This stage therefore differs from run_eco in these ways:
#   - the routed layout is extracted and written with sign-off's capacitance
#     scaling (1.12 at the slow corner, 0.88 at the fast one:
#     'IHP_rcx_patterns.rules is nominal only');
#   - the repairs' new nets are estimated from placement with the same
#     scaling, not by wire-load models;
#   - the run-flag synchronizer is taken off its scan chain before the repairs;
#   - clock drivers whose sinks' slew stands over the limit are upsized;
#   - one mode and one corner a session (see "Passes" below);
#   - repair_timing removes no buffer (see "Buffer removal" below).
# Run 014's routed database, extracted: placement estimates of 1,114 sampled
# nets (every 25th) had 0.999 of the extracted capacitance in sum, with the
# middle half of the nets between 0.86 and 1.14 of it.

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]
source [file join $flow_root rtx_top eco_nets.tcl]
source [file join $flow_root lib clock.tcl]
source [file join $flow_root lib balance.tcl]
set balance_families  {{clk_il clk_port clk_sym} {pclk}}
set balance_forwarded {ptm_clk lane_clk}

# Sign-off's capacitance scale at each corner of this session
array set cap_scale {slow 1.12 fast 0.88}
# Clock-pin slew that the slow corner may give: sign-off allows 150 ps at the
# typical corner, and run 014's clock pins read 0.60 of their slow slew there.
set clock_slew_slow 0.22

# ----------------------------------------------------------------------------
# Extraction, one SPEF a corner
# ----------------------------------------------------------------------------
# In a child session, as in run_eco: extraction in this one reorders wires
# that the detailed router then reads as diagonal (DRT-1010).
proc top_extract_apart { stage corners prefix } {
  set dir [file dirname $prefix]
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
    file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
  }
}

# After save_stage: extraction in this session, for the report
proc top_extract_here { corners prefix } {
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

# Placement estimates for the nets that the repairs create: the platform's
# wire RC, scaled like the extraction at each corner. The layer values that
# set_kit_rc gave stay as they are.
proc scale_wire_rc { corners } {
  set text [read [set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]]]
  close $file
  foreach kind {signal clock} {
    if { ![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $text -> res($kind) cap($kind)] } {
      error "scale_wire_rc: no set_wire_rc -$kind line in the platform's setRC.tcl"
    }
  }
  foreach corner $corners {
    foreach kind {signal clock} {
      set_wire_rc -corner $corner -$kind -resistance $res($kind) \
        -capacitance [expr {$cap($kind) * $::cap_scale($corner)}]
    }
  }
}

# Placement estimates for every net, then the extraction for the nets that
# it holds. The resizer keeps estimating from placement the nets that it
# creates or changes (run 014's routed database: no EST-0027 after
# repair_design).
proc annotate_parasitics { corners prefix } {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Scan chain edit
# ----------------------------------------------------------------------------
# The divider's run flag must hold its value through a scan shift, so that the
# divided clocks restart in their documented phase after a scan exit
# (specification, section 2.2). The place stage left its synchronizer on a
# chain; here each flop of it is taken out: the chain's next flop takes the
# flop's own scan input, and the flop's scan enable and scan input are tied
# low. A flop that is on no chain is left alone.
proc chain_successors { net {depth 0} } {
  set found {}
  if { $depth > 8 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found $iterm
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set out [$inst findITerm X]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        lappend found {*}[chain_successors [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc take_off_chain { names } {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set taken 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "take_off_chain: no instance $name"
    }
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    set q   [$inst findITerm Q]
    set in_net [$scd getNet]
    if { $in_net eq "NULL" } {
      error "take_off_chain: $name has no scan input"
    }
    set driver [$in_net getFirstOutput]
    if { $driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo" } {
      puts "eco: $name is on no chain"
      continue
    }
    set next [chain_successors [$q getNet]]
    if { [llength $next] != 1 } {
      error "take_off_chain: $name has [llength $next] chain successors"
    }
    set next [lindex $next 0]
    $next disconnect
    $next connect $in_net
    set suffix [regsub -all {[^A-Za-z0-9_]} $name _]
    set tie [odb::dbInst_create $block $tie_master eco_tie_$suffix]
    set tie_net [odb::dbNet_create $block eco_tie_net_$suffix]
    [$tie findITerm L_LO] connect $tie_net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    $scd disconnect
    $scd connect $tie_net
    $sce disconnect
    $sce connect $tie_net
    puts "eco: $name taken off its chain, [[$next getInst] getName] follows its predecessor"
    incr taken
  }
  return $taken
}

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------
# Each buffer that drives a clock sink over the slew bound is swapped for the
# next stronger buffer, up to sg13g2_buf_16.
proc upsize_clock_drivers { limit } {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $limit } {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if { [dict exists $drivers $name] && [lindex [dict get $drivers $name] 0] >= $slew } {
        continue
      }
      # The database instance is taken from the timer's, since a name with
      # brackets is escaped in the timer and not in the database.
      dict set drivers $name [list $slew [sta::sta_to_db_inst $cell]]
    }
  }
  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry slew inst
    if { $inst eq "NULL" || $inst eq "" } {
      puts "eco: clock driver $name has no database instance, left as it is"
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![dict exists $stronger $master] } {
      puts "eco: clock driver $name ($master) drives [format %.3f $slew] ns, not a buffer to upsize"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    puts "eco: clock driver $name $master -> [dict get $stronger $master] ([format %.3f $slew] ns)"
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock groups balanced again on the routed extraction
# ----------------------------------------------------------------------------
# The clock tree stage balanced its groups on global-routing estimates. Run
# 022's routed layout, extracted, lost about 1 ns of latency on the long
# distribution wires (a trunk stage 0.258 ns on the estimate, 0.145 ns
# extracted) against less on the pad chains, and the clk_il spread of the
# flat check went from 0.433 ns (estimate) to 0.739 ns (extraction, slow
# corner): the command gates of the bank region at 4.44 ns, the ingress1
# entries at 5.18 ns. Here each group whose earliest sink lies more than
# the window below the family's latest sink gets sg13g2_buf_4 pads ahead of
# its root, ancestors first, and no group is moved past the latest sink, so
# that the latest sink and the insertion delay stay as they are. A trial on
# the two corners' group tables of that layout: window 0.40 ns, 102 pads on
# 82 groups, spread 0.40 ns slow and 0.26 ns fast (0.74 and 0.38 before).
proc eco_pad { inst count } {
  set pin [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
  set location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
  for { set index 0 } { $index < $count } { incr index } {
    set net [[$inst findITerm $pin] getNet]
    set name eco_pad_[incr ::eco_pad_count]
    insert_buffer -buffer_cell $::balance_pad_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins [$inst getName]/$pin] -location $location \
      -buffer_name $name -net_name ${name}_net
  }
}

proc rebalance_routed { insertion_file window pad_delay } {
  set ::eco_pad_count 0
  set groups [measure_groups [partition_insertion $insertion_file]]
  set lineage [dict create]
  set below [dict create]
  dict for {group entry} $groups {
    set above [ancestors $group]
    dict set lineage $group $above
    foreach ancestor $above {
      dict lappend below $ancestor $group
    }
  }
  set window [expr {$window * 1e-9}]
  set pad_delay [expr {$pad_delay * 1e-9}]
  set added 0
  foreach family $::balance_families {
    set latest -Inf
    dict for {group entry} $groups {
      if { [lindex $entry 0] in $family } {
        set latest [expr {max($latest, [lindex $entry 2])}]
      }
    }
    if { $latest == -Inf } {
      continue
    }
    set floor [expr {$latest - $window}]
    # ancestors first
    set order [lsort -integer -index 1 [lmap group [dict keys $groups] {
      list $group [llength [dict get $lineage $group]]
    }]]
    set shift [dict create]
    foreach item $order {
      set group [lindex $item 0]
      lassign [dict get $groups $group] clock low high
      if { $clock ni $family } {
        continue
      }
      set moved 0.0
      foreach ancestor [dict get $lineage $group] {
        if { [dict exists $shift $ancestor] } {
          set moved [expr {$moved + [dict get $shift $ancestor]}]
        }
      }
      set need [expr {int(ceil(($floor - ($low + $moved)) / $pad_delay - 1e-6))}]
      if { $need <= 0 } {
        continue
      }
      set room [expr {$latest - $high}]
      if { [dict exists $below $group] } {
        foreach child [dict get $below $group] {
          set room [expr {min($room, $latest - [lindex [dict get $groups $child] 2])}]
        }
      }
      set count [expr {min($need, int(floor(($room - $moved) / $pad_delay)))}]
      if { $count <= 0 } {
        continue
      }
      eco_pad $group $count
      dict set shift $group [expr {$count * $pad_delay}]
      incr added $count
      puts [format "eco: clock group %s %.3f-%.3f ns, %d pads" [$group getName] \
        [expr {($low + $moved) * 1e9}] [expr {($high + $moved) * 1e9}] $count]
    }
    puts [format "eco: %s latest %.3f ns, floor %.3f ns" [join $family /] \
      [expr {$latest * 1e9}] [expr {$floor * 1e9}]]
  }
  return $added
}

# ----------------------------------------------------------------------------
# Weak drivers of long nets on failing paths
# ----------------------------------------------------------------------------
# After repair_timing, run 022's layout kept setup misses of about 1 ns on
# the register read multiplexer, whose gates lie along 2.3 mm of the die
# (x 2800 to 5100 um): single-strength and-or-invert gates (sg13g2_a221oi_1,
# sg13g2_a22oi_1, no stronger size in the library) each drove 350 to 380 um
# of wire to the next gate or to a large buffer, 1.3 to 1.4 ns a stage at the
# slow corner. Each such driver on a failing path gets a buffer beside it
# that takes over all its loads, so that the gate drives a short net, and
# the sizing pass that follows picks the buffer's strength.
proc net_span { net } {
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
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc buffer_long_drivers { paths span cell } {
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
      set length [net_span $net]
      if { ![string match *_1 $master] || $length < $span } {
        continue
      }
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      if { [llength $loads] == 0 } {
        continue
      }
      set location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
      incr count
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
        -location $location -buffer_name eco_long_$count -net_name eco_long_net_$count
      puts [format "eco: %s (%s) drives %.0f um, buffer beside it" [$inst getName] $master $length]
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
# With several corners in one session, a divided clock gets the slow corner's
# latency up to its gate at the fast corner too. Since the gates stand at the
# region taps (run 022's tree), that part is about 3.2 ns, and a two-corner
# session of this stage read hold -1.748 ns where the same routed layout,
# one corner a session, reads -0.083 ns (fast) and -0.140 ns (slow): the
# repair would have bought hold buffers that sign-off does not ask for. The
# stage therefore runs four sessions, each on the database of the one before:
# the functional mode at the slow corner (the edits below, slew, load, setup
# and hold), then hold at the fast corner, then scan shift at the fast and
# the slow corner.
#
# pass          opens            saves            setup
array set chain {
  func_slow     {route           eco_func_slow    1}
  func_fast     {eco_func_slow   eco_func_fast    0}
  shift_fast    {eco_func_fast   eco_shift_fast   0}
  shift_slow    {eco_shift_fast  eco              0}
}
if { ![info exists ::env(MODE)] || ![info exists chain($::env(MODE)_$corner)] } {
  error "eco.tcl: MODE must be func or shift, and CORNER fast or slow"
}
set mode $::env(MODE)
lassign $chain(${mode}_$corner) opened saved with_setup

# ----------------------------------------------------------------------------
# Buffer removal
# ----------------------------------------------------------------------------
# When repair_timing takes a buffer out, the global router merges the two
# nets' routes and looks for a segment at the buffer's pin; on this routed
# database it found none and stopped (GRT-0703, four scratch runs of run 022's
# layout, every time at the first buffer removed). Without incremental
# routing the removal left a merged net with half its old wire, on which the
# detailed router stopped (DRT-0206). The repairs here size, swap, buffer,
# clone and split, and remove nothing.

# ----------------------------------------------------------------------------
# The session
# ----------------------------------------------------------------------------
proc run_top_eco { opened saved mode corner with_setup hold_margin setup_margin } {
  set dir [stage_dir $saved]
  define_process_corner -ext_model_index 0 X
  set ::eco_summary [open $dir/summary.txt w]

  top_extract_apart $opened $corner $dir/$::design.$opened
  scale_wire_rc $corner
  annotate_parasitics $corner $dir/$::design.$opened
  # The functional mode leaves scan_en and test_mode free while repairing,
  # since shift paths share the flops; scan shift holds them by its own
  # case analysis.
  set test_ports [get_ports {scan_en test_mode}]
  if { $mode eq "func" } {
    set_case_analysis 0 $test_ports
  }
  puts $::eco_summary "pass: $mode, $corner corner, opens $opened"
  puts $::eco_summary [eco_report $dir before]

  set_routing_layers -signal $::signal_layers -clock Metal3-$::top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4-$::top_layer 0.15
  global_route -start_incremental
  set before [top_snapshot]

  if { $with_setup } {
    set taken [take_off_chain {u_clock_reset.u_run_sync.stage1$_DFF_P_ u_clock_reset.u_run_sync.stage2$_DFF_P_}]
    puts $::eco_summary "flops taken off their chains: $taken"
    annotate_parasitics $corner $dir/$::design.$opened
    set swapped [upsize_clock_drivers $::clock_slew_slow]
    puts $::eco_summary "clock drivers upsized: $swapped"
    # Edits outside the resizer leave its parasitics invalid (EST-0104).
    annotate_parasitics $corner $dir/$::design.$opened
    set padded [rebalance_routed [file join $::partition_views insertion_$corner.txt] 0.40 0.13]
    puts $::eco_summary "clock pads on the routed extraction: $padded"
  }

  if { $mode eq "func" } {
    unset_case_analysis $test_ports
  }
  if { $with_setup } {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    set buffered [buffer_long_drivers 200 150.0 sg13g2_buf_4]
    puts $::eco_summary "weak drivers of long nets buffered: $buffered"
    if { $buffered > 0 } {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    }
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -skip_buffer_removal
  set_dont_use $::hold_cells
  if { $mode eq "func" } {
    set_case_analysis 0 $test_ports
  }
  puts $::eco_summary [eco_report $dir repaired]
  # ECO_STOP=repair tries the repairs without placing or routing them.
  if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair" } {
    error "ECO_STOP=repair: stopped before placement and routing"
  }
  detailed_placement
  check_placement

  set nets [top_changed_nets $before]
  puts $::eco_summary "nets routed again: [llength $nets]"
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
  check_antennas -report_file $dir/antenna.rpt
  set ::eco_rerouted [llength $nets]
}

proc report_top_eco { saved corner } {
  set dir [stage_dir $saved]
  top_extract_here $corner $dir/$::design.$saved
  puts $::eco_summary [eco_report $dir after]
  close $::eco_summary
}

# The routed partition's own timing view of this corner takes the place of
# the model of its built tree that the earlier stages used.
# The corner is defined by name, so that the SPEF and the wire estimates
# are read for it.
read_kit_lefs $macros $extra_lefs
read_kit_corners [list $corner] $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir $opened $design.odb]
set block [ord::get_db_block]
set_kit_rc
set ::clock_tree_built 1
read_constraints [file join $flow_root constraints ${design}_$mode.sdc]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

run_top_eco $opened $saved $mode $corner $with_setup 0.05 0.05
save_stage $saved
report_top_eco $saved $corner
save_layout_image [file join [stage_dir $saved] layout.png] 2600
