# ============================================================================
# antenna.tcl  Final stages: gates near the antenna rule get a diode
# ============================================================================
# The kit's antenna deck without its diode credit (make check-antenna-strict)
# judges each gate as OpenROAD's check_antennas does, with two differences
# that this file covers:
#   - the deck adds the Metal1 shape of the gate's own pin to every metal
#     layer's cumulative ratio; check_antennas leaves pin shapes out. The
#     shares of the kit's cells are under 5 against the rule of 200 (2.45
#     and 4.74 on sg13g2_sdfrbpq_1/SCD and sg13g2_buf_1/A).
#   - the deck also sums the via areas from Via1 to TopVia2 against its
#     cumulative via rule (Ant.d, 20); the technology LEF gives the vias
#     only a partial ratio of 20 a layer, so check_antennas judges no sum.
# In both, a gate counts as protected on a layer once a diffusion (a
# driver's output or a diode) joins its wire at or below that layer, and
# not before. A diode elsewhere on the net protects the gate only on the
# layers where it has joined the gate's wire.
#
# So check_antennas is run once with each metal layer's cumulative rule
# scaled to 90% and each via layer given a cumulative rule of 90% of the
# deck's 20, and put back at once (the stage fails if a rule does not come
# back to its value). check_antennas writes every pin of a net that breaks
# a rule, so the report is read pin by pin: a pin is near the rule where
# one of its cumulative ratios is marked VIOLATED against a required ratio
# of the scaled rule, which means that no diffusion has joined its wire on
# that layer. Each such pin gets a diode beside its own instance, whether
# or not the net holds a diode elsewhere; a pin that is still near the rule
# after a later check may get a second one.

set strict_antenna_scale 0.9
# The deck's cumulative via rule (Ant.d), which the LEF does not carry
set strict_antenna_via_car 20.0
set antenna_near_index 0
# pin name -> number of diodes that the near-rule passes gave it
array set antenna_near_given {}
set antenna_near_max_per_pin 2

# layer -> cumulative area ratio of its default antenna rule, for the metal
# layers with a cumulative rule and for the via layers with a rule
proc antenna_car_values {} {
  set values [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { ![$layer hasDefaultAntennaRule] } {
      continue
    }
    set type [$layer getType]
    set car [[$layer getDefaultAntennaRule] getCAR]
    # via layers between two metal layers (Via1 to TopVia2), not Cont
    set lower [$layer getLowerLayer]
    set between [expr {$type eq "CUT" && $lower ne "NULL" && [$lower getType] eq "ROUTING"}]
    if { ($type eq "ROUTING" && $car > 0) || $between } {
      dict set values [$layer getName] $car
    }
  }
  return $values
}

proc set_antenna_car { values } {
  set tech [[ord::get_db] getTech]
  dict for {name car} $values {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $car
  }
}

# The near rules: metal layers at scale x their rule, via layers at
# scale x the deck's cumulative via rule. Returns {layer required}.
proc antenna_near_values { values scale } {
  set tech [[ord::get_db] getTech]
  set near [dict create]
  dict for {name car} $values {
    if { [[$tech findLayer $name] getType] eq "CUT" } {
      dict set near $name [expr {$scale * $::strict_antenna_via_car}]
    } else {
      dict set near $name [expr {$scale * $car}]
    }
  }
  return $near
}

# Pins at or over the near rules: a list of {net pin layer ratio required},
# one entry for each pin, its worst layer first found.
proc antenna_pins_near_rule { report scale } {
  set values [antenna_car_values]
  set metals 0
  set vias 0
  dict for {name car} $values {
    if { [[[[ord::get_db] getTech] findLayer $name] getType] eq "CUT" } {
      incr vias
    } else {
      incr metals
    }
  }
  if { $metals == 0 || $vias == 0 } {
    error "antenna: $metals metal layers with a cumulative rule and $vias via layers with a rule"
  }
  set near [antenna_near_values $values $scale]
  set_antenna_car $near
  set status [catch { check_antennas -report_file $report } count]
  set_antenna_car $values
  dict for {name car} [antenna_car_values] {
    if { abs($car - [dict get $values $name]) > 1e-9 } {
      error "antenna: the rule of $name reads $car after the check, not [dict get $values $name]"
    }
  }
  if { $status } {
    error "antenna: check_antennas at [expr {100 * $scale}]% of the rule failed: $count"
  }
  set found {}
  set seen [dict create]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      set layer ""
    } elseif { [regexp {^\s+Layer:\s+(\S+)} $line -> layer] } {
      set ratio ""
    } elseif { [regexp {^\s+Cumulative area ratio:\s+([0-9.eE+-]+)} $line -> ratio] } {
    } elseif { [regexp {^\s+Required ratio:\s+([0-9.eE+-]+) \(Cumulative area\)(.*)$} $line -> required rest] } {
      if { ![string match "*VIOLATED*" $rest] } {
        continue
      }
      if { $net eq "" || $pin eq "" || $layer eq "" || $ratio eq "" } {
        error "antenna: $report line '$line' not under a net, pin, layer and ratio"
      }
      if { ![dict exists $near $layer] } {
        continue
      }
      # against the near rule, not against a diffusion's raised limit
      if { abs($required - [dict get $near $layer]) > 0.01 } {
        continue
      }
      if { ![dict exists $seen $pin] } {
        dict set seen $pin 1
        lappend found [list $net $pin $layer $ratio $required]
      }
    }
  }
  close $file
  if { $count > 0 && [llength $found] == 0 } {
    puts "antenna: check_antennas found $count nets at the near rules, none of them on a pin without diffusion"
  }
  return $found
}

# The instance terminal of a report's pin on a report's net
proc antenna_report_iterm { net_name pin_name } {
  set block [ord::get_db_block]
  # the report gives names as the database holds them; a name read back
  # from Verilog may hold its escapes or not
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $net_name]]
  }
  if { $net eq "NULL" } {
    error "antenna: net $net_name of the report not found in the database"
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
  if { $iterm eq "NULL" } {
    error "antenna: pin $pin_name of the report not found in the database"
  }
  if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getId] != [$net getId] } {
    error "antenna: pin $pin_name is not on net $net_name in the database"
  }
  return $iterm
}

# A diode at the gate's instance; detailed placement moves it to a free site
proc add_gate_diode { iterm } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set index [incr ::antenna_near_index]
  set name antenna_near_$index
  while { [$block findInst $name] ne "NULL" } {
    set name antenna_near_[incr index]
  }
  set ::antenna_near_index $index
  set diode [odb::dbInst_create $block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  return $name
}

# Pins of a list from antenna_pins_near_rule on signal or clock nets
proc antenna_signal_pins { found } {
  set left {}
  foreach item $found {
    lassign $item net_name pin_name
    set iterm [antenna_report_iterm $net_name $pin_name]
    set type [[$iterm getNet] getSigType]
    if { $type eq "SIGNAL" || $type eq "CLOCK" } {
      lappend left $item
    }
  }
  return $left
}

# Each pin near the rule gets a diode beside its instance, up to
# antenna_near_max_per_pin over the stage; the nets are routed again.
# Returns the number of diodes placed.
proc repair_antennas_near_rule { scale tag } {
  set dir [stage_dir final]
  set near [antenna_signal_pins [antenna_pins_near_rule $dir/antenna_$tag.rpt $scale]]
  set summary [open $dir/antenna_$tag.txt w]
  puts $summary "pins at or over [expr {100 * $scale}]% of a cumulative antenna rule (vias: of\
    $::strict_antenna_via_car) with no diffusion on their wire there: [llength $near]"
  set nets {}
  set diodes 0
  set items {}
  foreach item $near {
    lassign $item net_name pin_name layer ratio required
    set given [expr {[info exists ::antenna_near_given($pin_name)] ? $::antenna_near_given($pin_name) : 0}]
    if { $given >= $::antenna_near_max_per_pin } {
      puts $summary "$net_name $pin_name $layer $ratio $required: $given diodes given already, none added"
      continue
    }
    lappend items $item
  }
  if { [llength $items] == 0 } {
    close $summary
    puts "antenna: no pin to repair at or over [expr {100 * $scale}]% of the rule ([llength $near] listed)"
    return 0
  }
  global_route -start_incremental
  foreach item $items {
    lassign $item net_name pin_name layer ratio required
    set iterm [antenna_report_iterm $net_name $pin_name]
    set diode [add_gate_diode $iterm]
    if { [info exists ::antenna_near_given($pin_name)] } {
      incr ::antenna_near_given($pin_name)
    } else {
      set ::antenna_near_given($pin_name) 1
    }
    puts $summary "$net_name $pin_name $layer $ratio $required $diode"
    lappend nets [$iterm getNet]
    incr diodes
  }
  close $summary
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
  detailed_route -output_drc $dir/drc_antenna_$tag.rpt -verbose 1
  puts "antenna: $diodes diodes beside pins near the rule, [llength [lsort -unique $nets]] nets routed again"
  return $diodes
}

# Pins still at or over the near rules, written to the stage folder
proc report_antennas_near_rule { scale tag } {
  set dir [stage_dir final]
  set left [antenna_signal_pins [antenna_pins_near_rule $dir/antenna_$tag.rpt $scale]]
  set file [open $dir/antenna_$tag.txt w]
  puts $file "pins at or over [expr {100 * $scale}]% of a cumulative antenna rule (vias: of\
    $::strict_antenna_via_car) with no diffusion on their wire there: [llength $left]"
  foreach item $left {
    puts $file [join $item " "]
  }
  close $file
  puts "antenna: [llength $left] pins at or over [expr {100 * $scale}]% of the rule left, see $dir/antenna_$tag.txt"
  return $left
}

# ----------------------------------------------------------------------------
# Input ports of a level that is placed as a block
# ----------------------------------------------------------------------------
# At the level above, a gate behind an input port gathers the wires that
# the level above routes to the port, and check_antennas there sees no
# gate behind the pin: the abstract gives its pins no gate area, diffusion
# or internal metal. Each signal or clock input port therefore gets a diode
# inside the block, placed in the core row nearest the pin and routed to
# the net with the net's other wires, so that a diffusion joins the wire of
# every gate behind the port by the layer where the level above connects.
# Returns the number of diodes placed.
proc add_input_port_diodes {} {
  set dir [stage_dir final]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  if { $master eq "NULL" } {
    error "antenna: no master $::antenna_cell"
  }
  set core [$block getCoreArea]
  set file [open $dir/antenna_ports.txt w]
  set nets {}
  set skipped 0
  global_route -start_incremental
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || ([$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK") } {
      incr skipped
      continue
    }
    if { [llength [$net getITerms]] == 0 } {
      puts $file "[$bterm getName]: no instance pin on the net, no diode"
      incr skipped
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # into the core, beside the pin's edge
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set index [incr ::antenna_port_index]
    set name antenna_port_$index
    while { [$block findInst $name] ne "NULL" } {
      set name antenna_port_[incr ::antenna_port_index]
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts $file "[$bterm getName] [$net getName] $name"
    lappend nets $net
  }
  close $file
  if { [llength $nets] == 0 } {
    global_route -end_incremental
    error "antenna: no input port to give a diode"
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
  detailed_route -output_drc $dir/drc_ports.rpt -verbose 1
  puts "antenna: [llength $nets] input ports given a diode ($skipped power, ground or unloaded ports skipped)"
  return [llength $nets]
}
set antenna_port_index 0
