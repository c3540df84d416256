# ============================================================================
# rtx_partition_func.sdc  rtx_partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period 17.39

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_port -period $period [get_ports clk_port]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk_port]
set_clock_uncertainty -hold  0.05                    [get_clocks clk_port]

# ============================================================================
# Mode
# ============================================================================

# functional mode: scan multiplexers select the functional data
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizer is used
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] rtx_environment.sdc]

# ============================================================================
# Port budgets
# ============================================================================

# Every partition input is registered first and every output comes from a
# register, and the top's register on the other side sits up to 6 mm away on
# buffered wire. The clk_port period is therefore split evenly, with 8.7 ns
# outside for that wire and the top's register and 8.69 ns inside for the
# partition's own edge register and its clock insertion.
set outside 8.7
set inside  [expr {$period - $outside}]
set edge    [at_mean_arrival clk_port]

# west, demultiplexer to ingress FIFOs
set west_inputs [get_ports -filter "direction == input" ptm_*]
set_input_delay  {*}$edge -max $outside $west_inputs
set_input_delay  {*}$edge -min 0.0      $west_inputs
set_output_delay {*}$edge -max $outside [get_ports ptm_ready[*]]
set_output_delay {*}$edge -min 0.0      [get_ports ptm_ready[*]]

# RRC router to RRC decoder
set_input_delay  {*}$edge -max $outside [get_ports rrc_*]
set_input_delay  {*}$edge -min 0.0      [get_ports rrc_*]

# interleaver port and credits
set il_outputs [get_ports -filter "direction == output" il_*]
set_output_delay {*}$edge -max $outside $il_outputs
set_output_delay {*}$edge -min 0.0      $il_outputs
set_input_delay  {*}$edge -max $outside [get_ports il_credit[*]]
set_input_delay  {*}$edge -min 0.0      [get_ports il_credit[*]]

# line configuration and status pulses
set_input_delay  {*}$edge -max $outside [get_ports cfg_*]
set_input_delay  {*}$edge -min 0.0      [get_ports cfg_*]
set_output_delay {*}$edge -max $outside [get_ports stat_*]
set_output_delay {*}$edge -min 0.0      [get_ports stat_*]

# scan chain ends
set_input_delay  {*}$edge -max $outside [get_ports scan_in[*]]
set_input_delay  {*}$edge -min 0.0      [get_ports scan_in[*]]
set_output_delay {*}$edge -max $outside [get_ports scan_out[*]]
set_output_delay {*}$edge -min 0.0      [get_ports scan_out[*]]

# ============================================================================
# Reset
# ============================================================================

# rst_port_n reaches only the partition's reset synchronizer, which asserts
# asynchronously and releases on clk_port. It is bounded to the inside share
# of the period instead of timed against the clock, and has no hold check.
set_max_delay $inside -ignore_clock_latency -from [get_ports rst_port_n]
# rst_port_n: asynchronous at this level, no hold relation to clk_port
set_false_path -hold -from [get_ports rst_port_n]
