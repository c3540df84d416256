# ============================================================================
# resize.tcl  Top: sizing and pin swaps only, on the routed ECO database
# ============================================================================
# The ECO stage (eco.tcl) judges the nets that its repairs create or change on
# placement estimates. In run 016 those were 0.63 ns too hopeful once routed:
# setup read -0.655 ns after its repairs and -1.280 ns on the extraction of
# the routed result, with single stages of 2.18 ns on sg13g2_nand3_1 in the
# register read multiplexer. This stage keeps every wire: it only sizes up
# cells and swaps pins on the extraction of the routed layout, so the nets
# keep their routes and their extracted parasitics stay close to true, and
# it routes again only the nets whose pins changed. A trial session on run
# 016's ECO database read -1.280 ns -> -0.193 ns (53 cells sized up, pins
# swapped on 24), before routing.

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root lib eco.tcl]
source [file join $flow_root rtx_top eco_nets.tcl]

# Sign-off's capacitance scale at each corner of this session: the kit's
# extraction rules are nominal, and sign-off takes max and min RC as their
# capacitance times 1.12 and 0.88.
array set cap_scale {slow 1.12 fast 0.88}

# The ECO stage's routed layout, extracted in a child session (extraction in
# this one would reorder wires that the detailed router then reads as
# diagonal, DRT-1010), one SPEF a corner with the capacitance scaled.
proc resize_extract_apart { stage corners prefix } {
  set dir [stage_dir resize]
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
      error "resize: no $corner SPEF from the extraction, see $dir/extract.log"
    }
    file rename -force $prefix.$corner.spef.tmp $prefix.$corner.spef
  }
}

# After save_stage: extraction in this session, for the report
proc resize_extract_here { corners prefix } {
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

# The resizer needs a parasitics source of its own before the SPEF is read.
proc resize_annotate { corners prefix } {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------
read_kit_lefs $macros $extra_lefs
read_kit_corners {slow fast} $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir eco $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
define_process_corner -ext_model_index 0 X

set dir [stage_dir resize]
set summary [open $dir/summary.txt w]
resize_extract_apart eco {slow fast} $dir/$design.eco
resize_annotate {slow fast} $dir/$design.eco
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
puts $summary [eco_report $dir before]

# Sizing marks each changed net for the global router, which must hold the
# routed design's guides (without them swapMaster stopped in
# GlobalRouter::addDirtyNet with a segmentation fault).
set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental
set before [top_snapshot]

# Shift paths share the flops with functional ones, so scan_en and test_mode
# are left free while sizing.
unset_case_analysis $test_ports
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -repair_tns 100
set_case_analysis 0 $test_ports
puts $summary [eco_report $dir sized]
unset_case_analysis $test_ports

# Larger cells may overlap their neighbours; legalizing moves them, and
# every net on a moved or resized cell is routed again.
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

save_stage resize
resize_extract_here {slow fast} $dir/$design.resize
puts $summary [eco_report $dir after]
close $summary
save_layout_image [file join $dir layout.png] 2600
