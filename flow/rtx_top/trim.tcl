# ============================================================================
# trim.tcl  Top: sizing and pin swaps on the routed polish database
# ============================================================================
# The polish stage (polish.tcl) judges the nets that its buffers create or
# change on placement estimates. In run 018 it read +0.107 ns of setup after
# its repairs and -0.267 ns on the extraction of its routed result (5
# endpoints; sg13g2_nand4_1 stages of 1.5 to 1.7 ns on rerouted nets), as the
# ECO stage had before the size-only stage (resize.tcl). This stage does what
# the size-only stage does, on the polish stage's routed layout: it keeps
# every wire, sizes up cells and swaps pins on the extraction, sizes up the
# buffers whose load stands over the limit, and routes again only the nets
# whose pins changed.

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]
source [file join $flow_root rtx_top eco_nets.tcl]

# Sign-off's capacitance scale at each corner of this session (see resize.tcl)
array set cap_scale {slow 1.12 fast 0.88}

# The routed layout of a stage, extracted in a child session (extraction in
# this one would reorder wires that the detailed router then reads as
# diagonal, DRT-1010), one SPEF a corner with the capacitance scaled.
proc trim_extract_apart { stage corners prefix } {
  set dir [stage_dir trim]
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
      error "trim: no $corner SPEF from the extraction, see $dir/extract.log"
    }
    file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
  }
}

proc trim_extract_here { corners prefix } {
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

proc trim_annotate { corners prefix } {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# Each buffer whose output load stands over the limit on the extraction is
# swapped for the next stronger one; the wire stays as it is. Run 018's
# polish database had one (place22691/X, 0.33 pF against 0.30).
proc upsize_loaded_buffers { report } {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  report_check_types -max_capacitance -violators > $report
  set text [read [set file [open $report]]]
  close $file
  set swapped 0
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if { ![dict exists $stronger $master] } {
      puts "trim: load at $name ($master), not a buffer to upsize"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    puts "trim: $name $master -> [dict get $stronger $master]"
    incr swapped
  }
  return $swapped
}

# Each buffer that drives a partition's input over 85% of the slow corner's
# slew limit (2.507 ns) at its antenna cell is swapped for the next stronger
# one. Run 018's trim database gave net22691 (place22692, sg13g2_buf_4, to
# three partitions) 2.402 ns at antenna_partition_781/A, and sign-off read
# 2.727 ns on the final layout: the final stage's antenna rounds reroute
# around these long nets and lengthen them.
set partition_slew_bound [expr {0.85 * 2.507}]
# PARTITION_SLEW_BOUND (ns) lowers the bound for a trial that shows the rule
# at work on a layout whose nets all lie below 85% of the limit.
if { [info exists ::env(PARTITION_SLEW_BOUND)] } {
  set partition_slew_bound $::env(PARTITION_SLEW_BOUND)
}
proc upsize_partition_drivers { } {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set done {}
  set swapped 0
  foreach pin [get_pins -quiet antenna_partition_*/A] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $::partition_slew_bound } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver eq "" } {
      puts "trim: slew at [get_full_name $pin] [format %.3f $slew] ns, no driver to upsize"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { [$inst getName] in $done } {
      continue
    }
    lappend done [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $stronger $master] } {
      puts "trim: slew at [get_full_name $pin] [format %.3f $slew] ns behind [$inst getName] ($master), not a buffer to upsize"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    puts "trim: slew at [get_full_name $pin] [format %.3f $slew] ns: [$inst getName] $master -> [dict get $stronger $master]"
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------
read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir polish $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
define_process_corner -ext_model_index 0 X

set dir [stage_dir trim]
set summary [open $dir/summary.txt w]
set corners {slow fast}
trim_extract_apart polish $corners $dir/$design.polish
trim_annotate $corners $dir/$design.polish
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
puts $summary [eco_report $dir before]

# Sizing marks each changed net for the global router, which must hold the
# routed design's guides (see resize.tcl).
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental
set before [top_snapshot]

set swapped [upsize_loaded_buffers $dir/loaded.rpt]
puts $summary "buffers upsized for their load: $swapped"
set partition_swapped [upsize_partition_drivers]
puts $summary "partition-input drivers upsized for slew: $partition_swapped"
incr swapped $partition_swapped
if { $swapped > 0 } {
  # Edits outside the resizer leave its parasitics invalid (EST-0104); the
  # swapped buffers keep their nets, so the same SPEF still fits.
  trim_annotate $corners $dir/$design.polish
}

# Shift paths share the flops with functional ones, so scan_en and test_mode
# are left free while sizing.
unset_case_analysis $test_ports
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -repair_tns 100
set_case_analysis 0 $test_ports
puts $summary [eco_report $dir sized]
unset_case_analysis $test_ports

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

save_stage trim
trim_extract_here $corners $dir/$design.trim
puts $summary [eco_report $dir after]
close $summary
save_layout_image [file join $dir layout.png] 2600
