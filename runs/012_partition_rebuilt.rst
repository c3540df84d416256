Run 012: partition rebuilt with the route stage's repairs
=========================================================

The partition of run 010 was rebuilt from its clock-tree database with the
route stage of commit ``20d631e``: tie cells beside their loads, clock nets
over 8 loads split by location, and slew and load repair with margin at
global route. Everything before the route stage is run 010's.

Result
------

The route stage put in 3220 tie-high and 288 tie-low cells and split 4
clock nets. Global routing had no overflow. Antenna repair at global route
went from 61 violations to none (46 jumpers, 26 diodes). Detailed routing
went from 8173 violations to 0 in five iterations; 1,597,089 um of wire and
216,968 vias. Seven nets broke the antenna rule after routing and the final
stage's round cleared them.

==============================  ===========  ===========
Figure                          Run 010      Run 012
==============================  ===========  ===========
Setup WNS, global route (slow)  +2.627 ns    +2.583 ns
Worst hold, global route        +0.036 ns    +0.039 ns
Cell area, global route         543,799 um2  569,938 um2
Utilization (cells + macros)    51.9%        52.8%
Router violations               0            0
Antenna nets after the final    0            0
stage
==============================  ===========  ===========

The tie cells cost 26,000 um2 and took the partition over its 52% target.
``repair_tie_fanout`` gives each load a cell of its own; up to 8 RESET_B
pins can share one, which the next rebuild will do.

Layout
------

.. image:: 012_partition_final.png

Sign-off
--------

``signoff run signoff/rtx_partition.toml`` ran whole (without the kit's
extra DRC rules) and ended in SIGNOFF FAIL with 18 checks passed, among
them drc, lvs, routing, antenna, clocks, mutants, coverage and bench, and
``setup_slack_ns=3.8175``, ``hold_slack_ns=-0.10327``:

::

   OPEN  electrical   12 of 19 items passed
         capacitance/func/slow_1p08V_125C: 4 pins over; worst
         u_store0.u_ram/A_DOUT[16] 88.52 fF (at most 64)
         port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   OPEN  slack        37 of 42 items passed
         hold/func/slow_1p08V_125C: -0.10327 ns,
         u_store_port.g_data[1].data_value[59]$_DFF_P_/Q to u_store1.u_ram/A_DIN[59]
   FAIL  parasitics   8 of 31772 loaded nets have no or partial parasitics:
         clknet_0_u_sender_g_line_1__u_word1_gate_gated_clk_split0, ...
   FAIL  gatesim, equiv, rtl, structure, crossings, power, ir
         yosys: final.v:93281: Cannot add cell
         `\clknet_0_u_sender_g_line_0__u_word0_gate_gated_clk_split0'
         because a signal with the same name was already created
   FAIL  record       runs/signoff.csv has no row for rtx_partition

The tie-cell slew and the clock fanout of run 010 are gone. The script that
splits wide clock nets gave each new buffer and its net the same name, so
the netlist writer gave both one identifier; no netlist reader took it, and
the extraction could not match those nets. ``flow/lib/pre_route.tcl`` now
names the nets apart; the route stage has not been rerun with it. The SRAM
output at 88.5 fF and the missing port buffer on ``scan_in[3]`` remain for
the route stage, and the hold misses for an ECO on the routed database.

Not checked
-----------

The checks that read the final netlist did not run on this layout. Its
views for the top were written one corner a session.
