# ============================================================================
# kit.tcl  Yosys kit reading and technology mapping
# ============================================================================

yosys -import

set kit_root    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib    $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs   [list \
  $kit_root/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_root/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set flow_root   [file dirname [file dirname [file normalize [info script]]]]
set rtl_root    [file join [file dirname $flow_root] rtl]
if {[info exists ::env(RTL_ROOT)]} {
  set rtl_root $::env(RTL_ROOT)
}

# Cells that the mapper must leave alone. The clock gates and the forwarded
# clock buffers come from the RTL's wrappers only.
set dont_use {
  sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_antennanp sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

proc dont_use_args {} {
  set args {}
  foreach cell $::dont_use {
    lappend args -dont_use $cell
  }
  return $args
}

# ----------------------------------------------------------------------------
# Kit cells and macros as black boxes
# ----------------------------------------------------------------------------
proc read_kit {} {
  read_liberty -overwrite -setattr liberty_cell -lib $::cell_lib {*}$::sram_libs
}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
# The delay script of abc_delay.script maps for speed and adds no buffers, so
# the placer's repair_design does all buffering from placed wire loads.
proc map_to_kit { top period_ps } {
  synth -top $top -flatten -run :fine
  synth -top $top -run fine:check -noabc
  chformal -remove
  delete t:\$print
  renames -wire
  opt -purge

  dfflibmap -liberty $::cell_lib {*}[dont_use_args]
  opt

  abc -liberty $::cell_lib {*}[dont_use_args] -D $period_ps \
    -script [file join $::flow_root synth abc_delay.script]
  setundef -zero
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  check -assert -mapped
}

# ----------------------------------------------------------------------------
# Cell counts, buffers apart
# ----------------------------------------------------------------------------
proc write_counts { path } {
  set liberty_args {}
  foreach lib [concat [list $::cell_lib] $::sram_libs] {
    lappend liberty_args -liberty $lib
  }
  tee -q -o $path.stat stat {*}$liberty_args
  set cells    [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*]] "\n"]]
  set buffers  [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_*]] "\n"]]
  set flops    [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_df* t:sg13g2_sdf*]] "\n"]]
  set gates    [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"]]
  set macros   [llength [split [string trim [tee -q -s result.string select -list t:RM_IHPSG13_*]] "\n"]]
  set blocks   [llength [split [string trim [tee -q -s result.string select -list t:rtx_*]] "\n"]]
  set file [open $path w]
  puts $file [format "%-16s %8s" quantity count]
  puts $file [format "%-16s %8d" logic_cells [expr {$cells - $buffers}]]
  puts $file [format "%-16s %8d" buffers $buffers]
  puts $file [format "%-16s %8d" flops $flops]
  puts $file [format "%-16s %8d" clock_gates $gates]
  puts $file [format "%-16s %8d" macros $macros]
  puts $file [format "%-16s %8d" blocks $blocks]
  close $file
}
