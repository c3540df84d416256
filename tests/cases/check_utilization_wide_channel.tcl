# ============================================================================
# check_utilization_wide_channel.tcl  Partition 3 moved 60 um east
# ============================================================================

# Widens the channel between u_partition2 and u_partition3 beyond the limit.
# The instance is fixed, so it is unfixed first.
set partition [[ord::get_db_block] findInst u_partition3]
set location  [$partition getLocation]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 60.0]}] [lindex $location 1]
