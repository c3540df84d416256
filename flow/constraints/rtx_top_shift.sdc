# ============================================================================
# rtx_top_shift.sdc  rtx_top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set shift_period 50.0
set tester       20.0
set ptm_gate     u_clock_reset.u_gate_port0.u_cell/GCLK
set sym_gate     u_clock_reset.u_gate_sym.u_cell/GCLK

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester at 20 MHz. test_mode opens the divider
# gates, so every clk_il register, partitions included, shifts on clk_il and
# no divided clock is defined.
create_clock -name clk_il -period $shift_period [get_ports clk_il]
create_clock -name pclk   -period $shift_period [get_ports pclk]

# forwarded clocks, clk_il through the open gates
create_generated_clock -name ptm_clk -source [get_pins $ptm_gate] -master_clock clk_il \
    -divide_by 1 [get_ports ptm_clk]
create_generated_clock -name lane_clk -source [get_pins $sym_gate] -master_clock clk_il \
    -divide_by 1 [get_ports lane_clk]

# uncertainty
foreach clock {clk_il pclk ptm_clk lane_clk} {
  set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks $clock]
  set_clock_uncertainty -hold  0.05                          [get_clocks $clock]
}

# ============================================================================
# Mode
# ============================================================================

# scan shift: every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# scan shift: divider gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# The divider gates (sg13g2_slgcp) pass every clk_il pulse in this mode: the
# cell latches GATE or SCE as its enable, and test_mode holds SCE at 1 while
# the divider's enable logic holds GATE at 0. The timer takes such a gate's
# output as the constant 0, so without the line below it would leave every
# register behind the gates untimed in this mode: the clk_port and clk_sym
# regions, the partitions and the forwarded clocks (record 030: 2,799
# unconstrained endpoints on run 030's routed layout, 2 with the line, the
# two forwarded clock ports, which are clock outputs). GATE is set to 1,
# the value that the cell's enable has in this mode.
set divider_gates [get_pins {u_clock_reset.u_gate_port*.u_cell/GATE u_clock_reset.u_gate_sym.u_cell/GATE}]
if { [llength $divider_gates] != 5 } {
  error "rtx_top_shift.sdc: [llength $divider_gates] divider gate enables found, 5 expected"
}
set_case_analysis 1 $divider_gates

source [file join [file dirname [file normalize [info script]]] rtx_environment.sdc]

# ============================================================================
# Tester ports
# ============================================================================

# Every port is driven or sampled by the tester, 20 ns each way. In this mode
# rst_n and presetn bypass their synchronizers and reach the registers'
# resets directly, so they are timed like any other tester input.
set core       [at_mean_arrival clk_il]
set south      [at_mean_arrival pclk]
set il_inputs  [get_ports {rst_n scan_in[15:0] ptm_valid ptm_data[*] ptm_line[*] ptm_sop ptm_eop ptm_empty[*] lane_req[*] rrc_valid rrc_line[*] rrc_data[*]}]
set il_outputs [get_ports {scan_out[15:0] ptm_ready[*] lane_data[*] lane_strobe[*]}]
set apb_inputs  [get_ports {presetn scan_in[16] apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {scan_out[16] apb_rdata[*] apb_ready apb_slverr}]

set_input_delay  {*}$core  -max $tester $il_inputs
set_input_delay  {*}$core  -min 0.0     $il_inputs
set_output_delay {*}$core  -max $tester $il_outputs
set_output_delay {*}$core  -min 0.0     $il_outputs
set_input_delay  {*}$south -max $tester $apb_inputs
set_input_delay  {*}$south -min 0.0     $apb_inputs
set_output_delay {*}$south -max $tester $apb_outputs
set_output_delay {*}$south -min 0.0     $apb_outputs

# ============================================================================
# APB handshake, pclk and clk_il
# ============================================================================

# No chain crosses between pclk and clk_il, but the handshake's functional
# paths stay in the netlist. The tester's two clocks have no stated phase, so
# the crossing is bounded to one shift period instead of timed.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_il]
# pclk to clk_il: unrelated tester clocks, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_il]

# clk_il to pclk: bounded to one shift period like the other direction
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_il] -to [get_clocks pclk]
# clk_il to pclk: unrelated tester clocks, no hold relation
set_false_path -hold -from [get_clocks clk_il] -to [get_clocks pclk]
