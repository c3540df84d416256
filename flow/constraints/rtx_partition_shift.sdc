# ============================================================================
# rtx_partition_shift.sdc  rtx_partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period  50.0
set outside 20.0

# ============================================================================
# Clock
# ============================================================================

# clk_il from the tester, passed by the top's open divider gate
create_clock -name clk_port -period $period [get_ports clk_port]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk_port]
set_clock_uncertainty -hold  0.05                    [get_clocks clk_port]

# ============================================================================
# Mode
# ============================================================================

# scan shift: every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# scan shift: reset synchronizer bypassed, rst_port_n reaches the registers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] rtx_environment.sdc]

# ============================================================================
# Port budgets
# ============================================================================

# The tester's 20 ns each way at the top's pins is kept at the partition's
# pins, since every partition chain starts at one of the top's scan_in pins.
set edge    [at_mean_arrival clk_port]
set inputs  [get_ports -filter "direction == input" {rst_port_n scan_in[*] ptm_* rrc_* il_* cfg_*}]
set outputs [all_outputs]

set_input_delay  {*}$edge -max $outside $inputs
set_input_delay  {*}$edge -min 0.0      $inputs
set_output_delay {*}$edge -max $outside $outputs
set_output_delay {*}$edge -min 0.0      $outputs
