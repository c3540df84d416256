# ============================================================================
# floorplan_flipped_store.tcl  Store macro mirrored, pins facing north
# ============================================================================

# Input of make check-floorplan-case, which must fail: the east store macro
# of the placed partition is mirrored, so its pins face away from the logic.
set store [[ord::get_db_block] findInst u_store1.u_ram]
$store setPlacementStatus PLACED
$store setOrient MX
$store setPlacementStatus FIRM
