# ============================================================================
# check_flat_timing_held_gates.tcl  Divider gates held in scan shift
# ============================================================================

# Takes back the shift constraints' case values on the divider gates'
# enables (flow/constraints/rtx_top_shift.sdc), so that the timer holds the
# gated clocks at 0 and every register behind them goes untimed, as on the
# constraints before record 030. The flat check must fail on the endpoints
# that have no check.
set gates [get_pins {u_clock_reset.u_gate_port*.u_cell/GATE u_clock_reset.u_gate_sym.u_cell/GATE}]
if { [llength $gates] != 5 } {
  error "check_flat_timing_held_gates.tcl: [llength $gates] divider gate enables found, 5 expected"
}
unset_case_analysis $gates
