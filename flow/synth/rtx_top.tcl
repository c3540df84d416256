# ============================================================================
# rtx_top.tcl  Synthesis of the top, partition as a black box
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set top       rtx_top
set out_dir   $::env(OUT_DIR)
set period_ps 8695

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The partition is hardened on its own, so only its ports are read here.
read_kit
set sources [concat \
  [lsort [glob $rtl_root/common/*.sv]] \
  [lsort [glob $rtl_root/partition/*.sv]] \
  [lsort [glob $rtl_root/top/*.sv]]]
read_slang --top $top --ignore-assertions --blackboxed-module rtx_partition {*}$sources
hierarchy -check -top $top

# The reader copies the partition's default parameters onto its instances.
# They override nothing, and the hardened block's views take none.
setparam -unset STAGING_DEPTH -unset PTM_ROUND_TRIP t:rtx_partition

# ----------------------------------------------------------------------------
# Mapping and netlist
# ----------------------------------------------------------------------------
map_to_kit $top $period_ps
write_counts $out_dir/cells.txt
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
