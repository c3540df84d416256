# ============================================================================
# eco.tcl  Top repairs on the routed database, extracted parasitics
# ============================================================================
# The partition's ECO stage (flow/lib/eco.tcl, run_eco) judges its repairs on
# one nominal extraction, and the nets that the repairs create on wire-load
# models (EST-0027). At the top that went wrong in run 014: repair_design put
# chains of sg13g2_buf_1 on the register read multiplexer's selects, each
# driving up to 600 fF once routed, and setup went from -0.798 ns to -2.114 ns
# at sign-off. This stage therefore differs from run_eco in four ways:
#   - the routed layout is extracted once and written for each corner with
#     sign-off's capacitance scaling (1.12 at the slow corner, 0.88 at the
#     fast one: 'IHP_rcx_patterns.rules is nominal only');
#   - the repairs' new nets are estimated from placement with the same
#     scaling, not by wire-load models;
#   - the run-flag synchronizer is taken off its scan chain before the repairs;
#   - clock drivers whose sinks' slew stands over the limit are upsized.
# Run 014's routed database, extracted: placement estimates of 1,114 sampled
# nets (every 25th) had 0.999 of the extracted capacitance in sum, with the
# middle half of the nets between 0.86 and 1.14 of it.

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]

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
  set dir [stage_dir eco]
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
# Useful skew
# ----------------------------------------------------------------------------
# The register file's read data registers took their clock 0.40 ns before the
# read selects that launch into them (run 014's routed tree, slow corner), and
# the read multiplexer between them missed setup by 0.34 ns after repair. A
# chain of buffers on their own branch of each leaf net clocks them later.
# Their data goes on to the APB half, which takes it two cycles after the
# address (rtx_registers), and their scan inputs get hold repair below.
proc delay_clock_pins { pattern stages cell } {
  set pins [get_pins $pattern]
  if { [llength $pins] == 0 } {
    error "delay_clock_pins: no pin matches $pattern"
  }
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net loads} $groups {
    set current [get_nets $net]
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      incr count
      insert_buffer -buffer_cell $cell -net $current -load_pins $loads \
        -buffer_name eco_skew_$count -net_name eco_skew_net_$count
      set current [get_nets -of_objects [lindex $loads 0]]
    }
  }
  puts "eco: $count buffers delay [llength $pins] clock pins on [dict size $groups] leaf nets"
  return $count
}

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------
proc run_top_eco { corners hold_margin setup_margin } {
  set dir [stage_dir eco]
  define_process_corner -ext_model_index 0 X
  set ::eco_summary [open $dir/summary.txt w]

  top_extract_apart route $corners $dir/$::design.route
  scale_wire_rc $corners
  annotate_parasitics $corners $dir/$::design.route
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  puts $::eco_summary [eco_report $dir before]

  set_routing_layers -signal $::signal_layers -clock Metal3-$::top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4-$::top_layer 0.15
  global_route -start_incremental
  set before [eco_snapshot]

  set taken [take_off_chain {u_clock_reset.u_run_sync.stage1$_DFF_P_ u_clock_reset.u_run_sync.stage2$_DFF_P_}]
  puts $::eco_summary "flops taken off their chains: $taken"
  annotate_parasitics $corners $dir/$::design.route
  set swapped [upsize_clock_drivers $::clock_slew_slow]
  puts $::eco_summary "clock drivers upsized: $swapped"
  # Edits outside the resizer leave its parasitics invalid (EST-0104).
  annotate_parasitics $corners $dir/$::design.route
  set delayed [delay_clock_pins {u_registers.reg_rdata*/CLK} 3 sg13g2_buf_4]
  puts $::eco_summary "clock buffers for useful skew: $delayed"
  annotate_parasitics $corners $dir/$::design.route

  # Shift paths share the flops with functional ones, so scan_en and
  # test_mode are left free while repairing.
  unset_case_analysis $test_ports
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  set_dont_use $::hold_cells
  set_case_analysis 0 $test_ports
  puts $::eco_summary [eco_report $dir repaired]
  unset_case_analysis $test_ports
  # ECO_STOP=repair tries the repairs without placing or routing them.
  if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair" } {
    error "ECO_STOP=repair: stopped before placement and routing"
  }
  detailed_placement
  check_placement

  set nets [eco_changed_nets $before]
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
  set_case_analysis 0 $test_ports
  check_antennas -report_file $dir/antenna.rpt
  set ::eco_rerouted [llength $nets]
}

proc report_top_eco { corners } {
  set dir [stage_dir eco]
  top_extract_here $corners $dir/$::design.eco
  puts $::eco_summary [eco_report $dir after]
  close $::eco_summary
}

# The routed partition's own timing views, one corner each, take the place
# of the models of its built tree that the earlier stages used.
read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir route $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# With both corners loaded, the divided clocks get the slow corner's latency
# up to their dividers at the fast corner too. That can only add hold
# buffers that sign-off, one corner at a time, would not ask for.
run_top_eco {slow fast} 0.05 0.05
save_stage eco
report_top_eco {slow fast}
save_layout_image [file join [stage_dir eco] layout.png] 2600
