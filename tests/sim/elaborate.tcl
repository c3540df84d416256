# ============================================================================
# elaborate.tcl  rtx_top RTL elaborated to Verilog for Icarus
# ============================================================================

# Icarus cannot read the whole-array assignments of the scheduler and the
# staging, so the RTL is elaborated by the slang reader and written back as
# plain Verilog, with hierarchy, kit cells and SRAM macros kept as instances.
# Registers keep no initial value, so the simulation starts them at X.

yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

read_verilog -sv -lib $root/tb/sim_cells.sv
read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v

set sources [concat \
  [lsort [glob $root/rtl/common/*.sv]] \
  [lsort [glob $root/rtl/partition/*.sv]] \
  [lsort [glob $root/rtl/top/*.sv]]]
read_slang --top rtx_top --ignore-assertions --keep-hierarchy {*}$sources
hierarchy -check -top rtx_top

write_verilog -noattr $::env(OUT_FILE)
