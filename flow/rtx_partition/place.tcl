# ============================================================================
# place.tcl  Partition placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
read_constraints $sdc_func
set_dont_use $dont_use

# The functional mode holds scan_en and test_mode by case analysis, and the
# repair then leaves their nets alone. Both switch in scan shift and load
# every clock gate, so they are freed for placement and repair and held
# again for the timing reports.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# ----------------------------------------------------------------------------
# Port buffers and global placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
# The chains use the RTL's own scan ports, so no port is added here. The tie
# cells and port buffers that the chain ends replace are then removed.
set_dft_config -max_chains 4 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern  "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# The stitcher may follow a synchronizer's first stage with any flop, whose
# scan input then loads the first stage. Each first stage is moved in its
# chain to just ahead of its own second stage, so that it drives nothing
# else and no chain ends on it.
proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}
set block [ord::get_db_block]
foreach first [$block getInsts] {
  if { ![string match *.stage1* [$first getName]] } {
    continue
  }
  set second   [$block findInst [string map {stage1 stage2} [$first getName]]]
  set output   [[$first findITerm Q] getNet]
  set previous [[$first findITerm SCD] getNet]
  if { [[$second findITerm SCD] getNet] eq $output } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      reconnect $iterm $previous
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  reconnect [$first findITerm SCD] [[$second findITerm SCD] getNet]
  reconnect [$second findITerm SCD] $output
  puts "scan: [$first getName] moved ahead of [$second getName]"
}
eliminate_dead_logic
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
repair_design
detailed_placement
check_placement
global_connect
set_case_analysis 0 $test_ports
estimate_parasitics -placement

save_stage place
report_stage place
save_layout_image [file join [stage_dir place] layout.png]
