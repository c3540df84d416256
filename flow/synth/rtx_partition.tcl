# ============================================================================
# rtx_partition.tcl  Synthesis of the hardened partition
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set top       rtx_partition
set out_dir   $::env(OUT_DIR)
set period_ps 17390

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read_kit
set sources [concat \
  [lsort [glob $rtl_root/common/*.sv]] \
  [lsort [glob $rtl_root/partition/*.sv]]]
read_slang --top $top --ignore-assertions {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Mapping and netlist
# ----------------------------------------------------------------------------
map_to_kit $top $period_ps
write_counts $out_dir/cells.txt
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
