# ============================================================================
# check_utilization_extra_cells.tcl  Cells added above the target
# ============================================================================

# Adds unplaced buffers of 10% of the core area, which takes a layout at its
# 52% target well above it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core   [$block getCoreArea]
set extra  [expr {0.10 * [$core dx] * [$core dy]}]
set count  [expr {int(ceil($extra / ([$master getWidth] * [$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master extra_buffer_$i
}
puts "extra cells: $count x sg13g2_buf_16"
