# ============================================================================
# hold_fix.tcl  Top: hold at the fast corner on the routed trim database
# ============================================================================
# The polish stage repairs at the slow corner alone, and the trim stage only
# sizes, so neither times hold at the fast corner, where the sizing speeds
# data paths up. On run 025's trim database, one corner and one mode a
# session on its own extraction, the functional mode at the fast corner read
# hold -0.030 ns at an SRAM's A_MEN (u_interleaver.u_bank7.u_ram, from
# u_port7.command_valid) and -0.005 ns at two A_DIN pins, while the slow
# corner read +0.067 ns and scan shift at the fast corner +0.010 ns. This
# stage repairs hold on the data side in one session a mode at the fast
# corner (functional, then scan shift), each on the extraction of the
# layout before it, and routes again only the nets whose pins changed.
#
# The repair is judged on the extraction alone. A first version of this
# stage estimated every net from placement, read the SPEF over it and ran
# repair_timing -hold: its shift pass read +0.004 ns before the repair and
# +0.050 ns after it with no cell changed, and -0.056 ns on the extraction
# of the unchanged layout (u_port7.command_write to read_issued): the
# resizer times its repairs on its own placement estimates, not on the SPEF
# that was read. Here each endpoint below the margin on the extraction gets
# a delay cell ahead of its pin instead.

set level_setup [file normalize [file join [file dirname [info script]] setup.tcl]]
source $level_setup
source [file join $flow_root rtx_top eco_nets.tcl]

# pass          opens            saves
array set chain {
  func_fast     {trim            hold_fix_func}
  shift_fast    {hold_fix_func   hold_fix}
}
if { ![info exists ::env(MODE)] || ![info exists chain($::env(MODE)_$corner)] } {
  error "hold_fix.tcl: MODE must be func or shift, and CORNER fast"
}
set mode $::env(MODE)
lassign $chain(${mode}_$corner) opened saved
# Sign-off's capacitance scale at the fast corner
set cap_scale 0.88

# ----------------------------------------------------------------------------
# Extraction in a child session (extraction in this one reorders wires that
# the detailed router then reads as diagonal, DRT-1010)
# ----------------------------------------------------------------------------
proc fix_extract_apart { stage path } {
  set dir [file dirname $path]
  set script [open $dir/extract.tcl w]
  puts $script "source [list $::level_setup]"
  puts $script "open_stage [list $stage]"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file [list $::kit_rcx_rules]"
  puts $script "adjust_rc -cc_factor $::cap_scale -gndc_factor $::cap_scale"
  puts $script "write_spef [list $path.tmp]"
  close $script
  exec openroad -threads [ord::thread_count] -no_init -exit -log $dir/extract.log $dir/extract.tcl \
    > $dir/extract.out 2>@1
  if { ![file exists $path.tmp] } {
    error "hold_fix: no SPEF from the extraction, see $dir/extract.log"
  }
  file rename -force $path.tmp $path
}

proc fix_report { dir name } {
  report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/${name}_hold.rpt
  report_checks -path_delay max -group_path_count 5 -digits 3 > $dir/${name}_setup.rpt
  set line [format "%s: setup %.3f ns, hold %.3f ns" $name \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts $line
  return $line
}

# ----------------------------------------------------------------------------
# Delay cells ahead of the endpoints below the margin
# ----------------------------------------------------------------------------
# An endpoint at a port is only reported: its hold is the port budget's.
proc pad_hold_endpoints { margin cell } {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [expr {[$path_end slack] * 1e9}]
    if { [string first / $name] < 0 } {
      puts [format "hold_fix: port %s %.3f ns, left as it is" $name $slack]
      continue
    }
    set net [get_nets -of_objects $pin]
    incr count
    set tag ${::mode}_$count
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
      -buffer_name hold_fix_$tag -net_name hold_fix_net_$tag
    puts [format "hold_fix: %s %.3f ns, %s ahead of it" $name $slack $cell]
  }
  return $count
}

# ----------------------------------------------------------------------------
# The session
# ----------------------------------------------------------------------------
read_kit_lefs $macros $extra_lefs
read_kit_corners [list $corner] $macros [file join $partition_views rtx_partition_%s.lib]
read_db [file join $build_dir $opened $design.odb]
set_kit_rc
set ::clock_tree_built 1
read_constraints [file join $flow_root constraints ${design}_$mode.sdc]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
define_process_corner -ext_model_index 0 X

set dir [stage_dir $saved]
set summary [open $dir/summary.txt w]
puts $summary "pass: $mode, $corner corner, opens $opened"
fix_extract_apart $opened $dir/$design.$opened.$corner.spef
read_spef -corner $corner $dir/$design.$opened.$corner.spef
if { $mode eq "func" } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
puts $summary [fix_report $dir before]

set_routing_layers -signal $signal_layers -clock Metal3-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental
set before [top_snapshot]

# The functional SDC leaves scan_en and test_mode free here, as in the ECO
# stage; scan shift holds them by its own case analysis.
if { $mode eq "func" } {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
unset_dont_use $hold_cells
set padded [pad_hold_endpoints 0.05 sg13g2_dlygate4sd2_1]
set_dont_use $hold_cells
puts $summary "endpoints given a delay cell: $padded"
if { $mode eq "func" } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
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
check_antennas -report_file $dir/antenna.rpt

save_stage $saved
extract_parasitics -ext_model_file $kit_rcx_rules
adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $dir/$design.$saved.$corner.spef
read_spef -corner $corner $dir/$design.$saved.$corner.spef
puts $summary [fix_report $dir after]
close $summary
save_layout_image [file join $dir layout.png] 2600
