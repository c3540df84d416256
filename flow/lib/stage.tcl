# ============================================================================
# stage.tcl  Opening and saving a level's stage databases
# ============================================================================

proc stage_dir { stage } {
  set dir [file join $::build_dir $stage]
  file mkdir $dir
  return $dir
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc open_netlist { netlist } {
  read_kit_lefs $::macros $::extra_lefs
  read_kit_libs $::corner $::macros $::extra_libs
  read_verilog $netlist
  link_design $::design
  set_kit_rc
}

proc open_stage { stage } {
  read_kit_libs $::corner $::macros $::extra_libs
  read_db [file join $::build_dir $stage $::design.odb]
  set_kit_rc
}

proc read_constraints { sdc } {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
proc save_stage { stage } {
  set dir [stage_dir $stage]
  write_db $dir/$::design.odb.tmp
  file rename -force $dir/$::design.odb.tmp $dir/$::design.odb
  write_verilog $dir/$::design.v
  write_sdc -no_timestamp $dir/$::design.sdc
}
