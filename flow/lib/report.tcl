# ============================================================================
# report.tcl  Timing, area and layout reports of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Worst setup and hold slack per capturing clock
# ----------------------------------------------------------------------------
proc clock_slack { clock side } {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $side \
    -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

# ----------------------------------------------------------------------------
# Stage reports and the figures for the run table
# ----------------------------------------------------------------------------
proc report_stage { stage } {
  set dir [stage_dir $stage]

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  check_setup -verbose > $dir/check_setup.rpt
  sta::redirect_file_begin $dir/area.rpt
  report_design_area
  report_cell_usage
  sta::redirect_file_end

  set file [open $dir/metrics.txt w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $file [format "%-28s %s" wns_$clock [clock_slack $clock max]]
    puts $file [format "%-28s %s" whs_$clock [clock_slack $clock min]]
  }
  puts $file [format "%-28s %.3f" wns [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $file [format "%-28s %.3f" tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $file [format "%-28s %.3f" whs [expr {[sta::worst_slack_cmd min] * 1e9}]]
  set cells [std_cell_area]
  set macros [macro_area]
  puts $file [format "%-28s %d" instances [llength [[ord::get_db_block] getInsts]]]
  puts $file [format "%-28s %.0f" cell_area_um2 $cells]
  puts $file [format "%-28s %.0f" macro_area_um2 $macros]
  puts $file [format "%-28s %.0f" core_area_um2 [core_area]]
  puts $file [format "%-28s %.1f" utilization_pct [expr {100.0 * ($cells + $macros) / [core_area]}]]
  close $file
}

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Supply nets are left out so that cells and macros stay visible.
proc save_layout_image { path {width 1600} } {
  if { [catch {save_image -width $width \
      -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Misc/Instances/Names true} $path} message] } {
    puts "image not written: $message"
  }
}
