# ============================================================================
# final.tcl  Fill, final database, layout stream and extracted timing
# ============================================================================

# ----------------------------------------------------------------------------
# Antennas left after detailed routing
# ----------------------------------------------------------------------------
# Each round puts diodes on the nets that still break the rule and routes
# them again.
proc repair_routed_antennas { rounds {tag round} } {
  set dir [stage_dir final]
  for { set round 1 } { $round <= $rounds } { incr round } {
    if { [check_antennas -report_file $dir/antenna_$tag$round.rpt] == 0 } {
      return
    }
    repair_antennas $::antenna_cell -iterations 1 -ratio_margin 30
    detailed_route -output_drc $dir/drc_$tag$round.rpt -verbose 1
  }
  if { [check_antennas -report_file $dir/antenna_left.rpt] != 0 } {
    puts "antenna violations remain after $rounds rounds, see $dir/antenna_left.rpt"
  }
}

# ----------------------------------------------------------------------------
# Antennas at macro inputs
# ----------------------------------------------------------------------------
# check_antennas counts only the wiring outside a macro, while the kit's deck
# also counts the metal inside it up to the gate. The SRAMs' LEF gives that
# share as ANTENNAMAXAREACAR on each input (39.7 on A_ADDR[1], 70.2 on
# A_ADDR[5]). In the partition rebuilt after run 020, two address nets
# passed check_antennas at 178.1 (Metal2) and 156.4 (Metal3), and the deck
# read 217.1 and 227.0 at their gates, since their drivers join them only
# on Metal5 and TopMetal1. Each macro input is therefore checked with the
# macro's share added, on every metal layer below the one where a driver or
# diode joins.
set antenna_cum_ratio 200.0
# OpenROAD and the deck measure areas a little apart (217.7 against 217.1
# on A_ADDR[1]), so a pin is repaired from 90% of the rule.
set macro_antenna_margin 0.9

# pin name -> largest ANTENNAMAXAREACAR, from a macro's LEF
proc macro_pin_ratios { lef } {
  set file [open $lef]
  set ratios [dict create]
  set pin ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { $pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    } elseif { $pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio] } {
      if { ![dict exists $ratios $pin] || $ratio > [dict get $ratios $pin] } {
        dict set ratios $pin $ratio
      }
    }
  }
  close $file
  return $ratios
}

# The largest cumulative ratio at a macro input, the macro's share added,
# over the metal layers that no driver or diode has joined yet.
proc macro_input_ratio { iterm share } {
  set net [[$iterm getNet] getName]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::redirectStringBegin
  check_antennas -net $net -verbose
  set lines [split [utl::redirectStringEnd] "\n"]
  set current ""
  set layer ""
  set worst 0.0
  set layers 0
  set joined 0
  foreach line $lines {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set current $name
    } elseif { [regexp {^\s*Layer:\s+(\S+)} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio] } {
      set cumulative $ratio
    } elseif { [regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] } {
      if { $current ne $pin || ![regexp {Metal} $layer] || $joined } {
        continue
      }
      incr layers
      # a driver or diode on the wire raises the limit
      if { $limit > $::antenna_cum_ratio } {
        set joined 1
        continue
      }
      set worst [expr {max($worst, $cumulative + $share)}]
    }
  }
  if { $layers == 0 } {
    error "antenna: check_antennas gave no figures for $pin on $net"
  }
  return $worst
}

# Macro inputs at or over the limit, as a list of {iterm ratio}. A macro
# without a LEF in the kit (the partition at the top) has no share to add.
proc macro_inputs_over { limit } {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set name [$master getName]
    if { ![info exists ::macro_ratios($name)] } {
      set lef [file join $::kit_root sg13g2_sram lef $name.lef]
      set ::macro_ratios($name) [expr {[file exists $lef] ? [macro_pin_ratios $lef] : {}}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { ![dict exists $::macro_ratios($name) $pin] } {
        continue
      }
      set ratio [macro_input_ratio $iterm [dict get $::macro_ratios($name) $pin]]
      if { $ratio >= $limit } {
        lappend over [list $iterm $ratio]
      }
    }
  }
  return $over
}

# A diode beside the pin, outside the macro's halo, on the pin's own side
proc add_pin_diode { iterm } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set gap [ord::microns_to_dbu $::macro_halo]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if { [$pin yMin] <= [$macro yMin] } {
    set y [expr {[$macro yMin] - $gap - [$master getHeight]}]
  } elseif { [$pin yMax] >= [$macro yMax] } {
    set y [expr {[$macro yMax] + $gap}]
  } elseif { [$pin xMin] <= [$macro xMin] } {
    set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  set index [incr ::macro_diodes]
  while { [$block findInst antenna_macro_$index] ne "NULL" } {
    set index [incr ::macro_diodes]
  }
  set diode [odb::dbInst_create $block $master antenna_macro_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
}

proc write_macro_inputs { path over } {
  set file [open $path w]
  foreach item $over {
    lassign $item iterm ratio
    puts $file [format "%-40s %-28s %7.1f" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName] $ratio]
  }
  close $file
}

# Every macro input over the margin gets a diode, and its net is routed
# again. The report lists what is left once the later rounds are done.
proc repair_macro_inputs {} {
  set dir [stage_dir final]
  set limit [expr {$::macro_antenna_margin * $::antenna_cum_ratio}]
  set over [macro_inputs_over $limit]
  write_macro_inputs $dir/antenna_macro_repair.rpt $over
  puts "antenna: [llength $over] macro inputs from $limit up"
  if { [llength $over] == 0 } {
    return
  }

  global_route -start_incremental
  set nets {}
  foreach item $over {
    set iterm [lindex $item 0]
    add_pin_diode $iterm
    lappend nets [$iterm getNet]
  }
  detailed_placement
  check_placement
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $dir/drc_macro.rpt -verbose 1
}

proc report_macro_inputs {} {
  set over [macro_inputs_over $::antenna_cum_ratio]
  write_macro_inputs [file join [stage_dir final] antenna_macro.rpt] $over
  puts "antenna: [llength $over] macro inputs over the rule with the macro's share"
}

# gds_files: the cells' and macros' own layouts, merged into the stream
proc finish_level { gds_files lefs } {
  set dir [stage_dir final]

  # filler cells
  filler_placement $::fill_cells
  check_placement
  global_connect

  # database and netlists
  write_db $dir/$::design.odb.tmp
  file rename -force $dir/$::design.odb.tmp $dir/$::design.odb
  write_def $dir/$::design.def
  write_verilog $dir/$::design.v
  write_verilog -include_pwr_gnd $dir/${::design}_pg.v
  write_sdc -no_timestamp $dir/$::design.sdc

  stream_layout $dir $gds_files $lefs
}

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
# The installed flow's KLayout technology and merge script are used where
# they lie. Its LEF paths count from the DEF's folder, so the technology
# file is written beside the DEF with absolute LEF paths.
proc stream_layout { dir gds_files lefs } {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set python python3
  if { [info exists ::env(PYTHON_EXE)] } {
    set python $::env(PYTHON_EXE)
  }
  exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $dir/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $dir \
    --map-files $platform/sg13g2.map >@ stdout 2>@ stderr
  # The SRAMs' LEF names bit-cell views that have no layout of their own.
  set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
  exec klayout -zz -rd design_name=$::design -rd in_def=$dir/$::design.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$dir/$::design.tmp.gds \
    -rd tech_file=$dir/klayout.lyt -rd layer_map=$platform/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py > $dir/stream.log 2>@ stderr
  if { ![file exists $dir/$::design.tmp.gds] } {
    error "layout stream failed, see $dir/stream.log"
  }
  file rename -force $dir/$::design.tmp.gds $dir/$::design.gds
}

# ----------------------------------------------------------------------------
# Extracted timing at the session's corner
# ----------------------------------------------------------------------------
# extract_parasitics does not hand its figures to the timer, so the SPEF is
# read back before the report (run 013's partition report, without it, gave
# an SRAM input -0.406 ns of hold slack where its SPEF gives +0.393 ns).
# The capacitance is scaled as sign-off scales it at this corner, because
# the extraction rules are nominal.
array set cap_scale {slow 1.12 fast 0.88 typ 1.0}

proc report_extracted { stage } {
  set dir [stage_dir $stage]
  set scale $::cap_scale($::corner)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_rcx_rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $dir/$::design.$::corner.spef
  read_spef $dir/$::design.$::corner.spef
  report_stage $stage
}
