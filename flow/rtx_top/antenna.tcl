# ============================================================================
# antenna.tcl  Top final stage: nets near the antenna rule get a diode
# ============================================================================
# Run 027's final layout passed check_antennas and the sign-off command's
# antenna check, but the kit's deck without its diode credit (make
# check-antenna-strict) found 22 markers at two gates:
#   u_ingress0.head_q[1]/SCD on head_data[6]   deck 201.78 (Metal1 2.45 +
#                                               Metal2 199.33)
#   hold31472/A on the port net ptm_data[61]   deck 201.36 from Metal3
# check_antennas -net -verbose reads 199.33 and 196.62 on the same nets: it
# counts the routed wire from the first via up and leaves out the Metal1
# shape of the gate's own pin, which the deck adds to every layer above it.
# The antenna rounds before repair only what check_antennas finds over 200,
# so these nets were never given a diode. The deck's strict form leaves a
# net with a diode out of its ratios, and the kit's form raises the limit
# when the diode joins, so one diode a net clears both.
#
# Here every signal or clock net that check_antennas finds at or over 90%
# of the cumulative rule, and that holds no diode yet, gets one diode beside
# its first listed gate, as the macro inputs are repaired from 90% of the
# rule (flow/lib/final.tcl). The final stage does this before its setup
# pass and again after it, for the nets that the pass routed again. The pin
# shares of the kit's cells are under 5 (2.45 and 4.74 on the two gates
# above), well inside the 10%. To find the nets, the cumulative area ratio
# of each metal layer's default rule is scaled to 90% for one
# check_antennas run and put back at once; the rule with diffusion, which
# governs once a driver or diode joins, is not touched. The stage fails if
# a ratio does not come back to its value.

set strict_antenna_scale 0.9
set antenna_near_index 0

# layer -> cumulative area ratio of its default antenna rule, metal layers
proc antenna_car_values {} {
  set values [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule] } {
      continue
    }
    dict set values [$layer getName] [[$layer getDefaultAntennaRule] getCAR]
  }
  return $values
}

proc set_antenna_car { values scale } {
  set tech [[ord::get_db] getTech]
  dict for {name car} $values {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR [expr {$car * $scale}]
  }
}

# Signal nets at or over the scaled rule: a list of {net pin}, with the
# first gate pin listed under each net in the report.
proc antenna_nets_near_rule { report scale } {
  set values [antenna_car_values]
  if { [dict size $values] == 0 } {
    error "antenna: no metal layer has a cumulative antenna rule"
  }
  set_antenna_car $values $scale
  set status [catch { check_antennas -report_file $report } count]
  set_antenna_car $values 1.0
  dict for {name car} [antenna_car_values] {
    if { abs($car - [dict get $values $name]) > 1e-9 } {
      error "antenna: the rule of $name reads $car after the check, not [dict get $values $name]"
    }
  }
  if { $status } {
    error "antenna: check_antennas at [expr {100 * $scale}]% of the rule failed: $count"
  }
  set found {}
  set net ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      continue
    }
    if { $net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      lappend found [list $net $pin]
      set net ""
    }
  }
  close $file
  if { $count > 0 && [llength $found] == 0 } {
    error "antenna: check_antennas found $count nets but $report names none"
  }
  return $found
}

# A net that holds a diode already is left out of the strict deck's ratios,
# and the kit's rule raises its limit where the diode joins.
proc net_has_diode { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq $::antenna_cell } {
      return 1
    }
  }
  return 0
}

# Nets of a list from antenna_nets_near_rule that hold no diode
proc nets_without_diode { found } {
  set block [ord::get_db_block]
  set left {}
  foreach item $found {
    set net [$block findNet [lindex $item 0]]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} [lindex $item 0]]]
    }
    if { $net eq "NULL" } {
      error "antenna: net [lindex $item 0] of the report not found in the database"
    }
    if { ![net_has_diode $net] } {
      lappend left $item
    }
  }
  return $left
}

# A diode at the gate's instance; detailed placement moves it to a free site
proc add_gate_diode { iterm index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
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

proc repair_antennas_near_rule { scale tag } {
  set dir [stage_dir final]
  set block [ord::get_db_block]
  set near [antenna_nets_near_rule $dir/antenna_$tag.rpt $scale]
  set found [nets_without_diode $near]
  set summary [open $dir/antenna_$tag.txt w]
  puts $summary "nets at or over [expr {100 * $scale}]% of the cumulative antenna rule: [llength $near],\
    [llength $found] of them without a diode"
  if { [llength $found] == 0 } {
    close $summary
    puts "antenna: no net at or over [expr {100 * $scale}]% of the rule"
    return 0
  }
  global_route -start_incremental
  set nets {}
  foreach item $found {
    lassign $item net_name pin_name
    # the report gives names as the database holds them; a name read
    # back from Verilog may hold its escapes or not
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if { $net eq "NULL" } {
      error "antenna: net $net_name of the report not found in the database"
    }
    if { $iterm eq "NULL" } {
      error "antenna: pin $pin_name of the report not found in the database"
    }
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getId] != [$net getId] } {
      error "antenna: pin $pin_name is not on net $net_name in the database"
    }
    if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } {
      continue
    }
    set diode [add_gate_diode $iterm [incr ::antenna_near_index]]
    puts $summary "$net_name $pin_name $diode"
    lappend nets $net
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
  puts "antenna: [llength $nets] nets near the rule given a diode and routed again"
  return [llength $nets]
}
