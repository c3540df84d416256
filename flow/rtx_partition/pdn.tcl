# ============================================================================
# pdn.tcl  Partition power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rails and TopMetal1 straps
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the partition's supply pins. The top crosses them
# with its own TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 49.92 -offset 12.48 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Store macros
# ----------------------------------------------------------------------------
# The SRAM supply pins run north on Metal4. VDD! reaches only the lowest
# 38 um of the macro, so the first Metal5 pair sits inside that band.
define_pdn_grid -name store -macro -cells $macros -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_stripe -grid store -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
