# ============================================================================
# flow.tcl  Placed level against constraints, macros and supplies
# ============================================================================

set level $::env(LEVEL)
set stage $::env(STAGE)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]

set report_dir [stage_dir check_flow]
set failures 0
set report [open $report_dir/flow.rpt w]

proc verdict { name passed detail } {
  set line [format "%-24s %-4s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  puts $::report $line
  puts $line
  if { !$passed } {
    incr ::failures
  }
}

open_stage $stage

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
sta::redirect_string_begin
set read_error [catch {read_constraints $sdc_func} message]
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $sdc_log]
verdict sdc_read [expr {!$read_error}] [file tail $sdc_func]
verdict sdc_unmatched [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] [join [lrange $unmatched 0 4] {; }]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set endpoints 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> endpoints
verdict unconstrained [expr {$endpoints == 0}] "$endpoints endpoints"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro is legal when it is fixed, inside the core, on the manufacturing
# grid, in an orientation without rotation, and apart from every other macro.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set blocks [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set inst
}]
set illegal {}
foreach inst $blocks {
  set box [$inst getBBox]
  set problems {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "off grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $blocks {
    if { $other eq $inst } continue
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { [llength $problems] } {
    lappend illegal "[$inst getName]: [join $problems {, }]"
  }
}
verdict macros [expr {[llength $illegal] == 0}] \
  "[llength $blocks] macros [join $illegal {; }]"

set placement_error [catch {check_placement} message]
verdict cell_placement [expr {!$placement_error}] $message

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } continue
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] [join [lrange $unconnected 0 4] {, }]"

foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {!$grid_error}] $message
}

close $report
if { $failures } {
  utl::error FLW 10 "$failures flow checks failed, see $report_dir/flow.rpt"
}
