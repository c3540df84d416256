# ============================================================================
# pdn.tcl  Top power grid
# ============================================================================

set placed_partition 1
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
# Cell rails, TopMetal1 and TopMetal2 straps
# ----------------------------------------------------------------------------
# The TopMetal2 straps are the top's supply pins. They run east to west over
# the partitions, whose TopMetal1 pins they join through the partition grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 49.92 -offset 12.48
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 15.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name partition -macro -cells rtx_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Metal5 crosses each bank's Metal4 supply pins. The pitch puts a pair of
# straps inside the short VDD! band at the pin edge in either orientation.
define_pdn_grid -name bank -macro -cells $macros -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
