Run 017: the top's final layout and its whole sign-off run
==========================================================

Run 016's build folder was still there at the start of this session. ``make
THREADS=8 top`` redid only the top's final stage, now on the size-only
stage's database (commit ``e8ac5f8``; flow as run 016 left it). The partition
is run 016's (signed off, SIGNOFF PASS).

Final stage
-----------

From ``build/rtx_top/final/stdout.log`` (kept as ``build/rtx_top/final017``):

=======================  ====================================================
Step                     Result
=======================  ====================================================
antenna round 1          138 nets over the rule, 229 diodes; detailed route
                         3260 -> ... -> 0 violations
antenna round 2          4 nets, 5 diodes
antenna round 3          1 net, 1 diode; after it still 1 net
                         (``clknet_3_0__leaf_u_interleaver.u_port3.command_clk``)
fill, stream             ``rtx_top.gds`` 416 MB
extracted report         setup -0.184 ns (slow, one corner, the flow's SDC)
=======================  ====================================================

.. image:: 017_top_final.png

*The top of run 017, routed and filled: the four partitions along the north
edge, the eight banks in two rows, the top's logic in the band between
them, the pins on the west, east and south edges.*

Whole sign-off run
------------------

``signoff run -j 6 signoff/rtx_top.toml -D top_final=build/rtx_top/final017
--record`` (the final folder copied aside, so that the flow could go on
building in ``build/rtx_top/final``), from ``build/signoff_top017.log``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  bench        12 of 12 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 663 s
   OPEN  gatesim      15 of 16 items passed, 874 s
         fail final/test=reset: fails from seed3: BENCH FAIL: 8 errors, after:
         ERROR 185479.393 ns: lane 1 strobe without a request
   OPEN  antenna      0 of 1 items passed, 1002 s
         fail nets: 1 nets break an antenna rule:
         clknet_3_0__leaf_u_interleaver.u_port3.command_clk on Metal2 at
         u_interleaver.u_port3.command_data[7]$_DFF_P_/CLK (ratio 204.31, at most 200.00)
   PASS  rtl          6 of 6 items passed, 1228 s
   PASS  placement    3 of 3 items passed, 1321 s
   PASS  mutants      2 of 2 items passed, 2122 s
   PASS  parasitics   3 of 3 items passed, 3295 s
   OPEN  electrical   15 of 19 items passed, 3300 s
         fail slew/func/slow_1p08V_125C: 10 pins over; worst antenna_partition_827/A
         3.066 ns (at most 2.507), antenna_partition_190/A 2.947 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_interleaver.u_scheduler.gen_row[0].offset_q[30]$_DFF_P_/Q 307 fF (at most 300)
         (the same two in shift mode)
   OPEN  slack        41 of 42 items passed, 3321 s
         fail setup/func/slow_1p08V_125C: -0.069464 ns (at least 0),
         u_interleaver.u_scheduler.granted_q[38]$_DFF_PN0_/Q to
         u_interleaver.u_port0.command_data[7]$_DFF_P_/D; 2 of 20421 endpoints
         miss, by 0.1052 ns in all
   PASS  corners      12 of 12 items passed, 3348 s

The command prints its verdicts in a fixed order, and nothing followed
``corners``: the next in that order waited on the kit's DRC decks. In
``build/signoff/rtx_top/drc`` the back-end deck (``back.log``) ended after
3121 s and the front-end deck (``front.log``) after about 74 minutes, each
with no marker in its report. The well deck (``wells.log``, tables
``nwell nbulay``, deep mode, one thread) reached "Starting IHP-SG13G2 DRC
connectivity setup" at 22:33 and was still there, growing from 5.3 to about
9 GB, about three hours later when this record was written (the session landed with the run still going); the partition's well deck passed that step in under five
minutes. ``lvs`` had not started. The layout holds 3,921,828 instances, of
which 3,849,203 are ``sg13g2_fill_2`` and 16,577 ``sg13g2_fill_1`` (the
flow's filler list had only those two), which is the likely cause: the
deck's connectivity takes every filler's well. The final stage now fills
with ``sg13g2_fill_8`` and ``sg13g2_fill_4`` first (run 019).

Against run 016's size-only database judged by the timing checks: setup
-0.080 ns (``reg_rdata[2]``) to -0.069 ns on a different path; slew 10 and
load 2 to 10 and 1; hold still met.

Gate-level ``test=reset``
-------------------------

The one gate-level failure came from one of the four initial states (seed
3; ``ones``, seeds 1 and 2 passed)::

   ERROR 185479.393 ns: lane 1 strobe without a request
   ERROR 185479.393 ns: lane 1 strobe while the line is disabled
   ... lanes 4, 5 and 7 the same
   CLOCKS first common edge 1 clk_il edges after scan exit
   BENCH FAIL: 8 errors

The errors come at the first lane clock after the scan exit, before the
reset that follows it. The shift loads the lane strobe flops from the
chains (the RTL has none, so its run keeps the old, idle state), and the
specification leaves the state undefined from a scan exit until the reset
that the integration notes require after it (section 2.2). The bench
checked the lane strobes and ``ptm_ready`` in that window; it already
skipped its APB checks there until ``presetn``. It now skips the lane and
``ptm_ready`` checks from the shift until ``rst_n`` falls (commit
``ef349ff``). The clock phase after the exit is still checked.

With that bench, sign-off's own gate-level build command
(``build/signoff/rtx_top/gatesim/final/build.log.cmd``, rerun in a scratch
folder on the same flattened netlist and models) and the run command of
each initial state gave ``BENCH PASS`` for ``ones``, seeds 1, 2 and 3. The
RTL bench passed its 12 runs with the same figures (``signoff run
--only design,bench``). No sign-off run has judged the new bench at the
gate level yet, so ``rtx_top:gatesim`` stays in the pending list.

Own checks on run 017
---------------------

Each read run 017's layout or the files that its sign-off run wrote
(``build/signoff/rtx_top/layout/final.v`` and ``parasitics/*.spef``, with
the partition's from run 016's sign-off run).

Scan shift, ``python3 tests/scan/scan_sim.py --stage final`` on a scratch
build folder whose ``rtx_top/final`` is run 017's (the command of ``make
scan-sim STAGE=final``)::

   rtx_partition: 4 chains, 1250 shift cycles, 0 failed   SCAN PASS
   rtx_top chains traced: 1714 1715 1715 ... 1715 88
   17 chains, 1811 shift cycles, 0 failed                 SCAN PASS
   SCAN SIM PASS

Utilization and channels, ``flow/check/utilization.tcl`` (the command of
``make check-utilization``) on the same folder::

   rtx_partition  standard cells 542014 um2, macros 983267, core 2941587
                  utilization 51.9% (target 52%)   RESULT PASS
   rtx_top        standard cells 1117634 um2, macros 13177318, core 28970510
                  fill and decap, left out 3865780
                  utilization 49.3% (target 50%)
                  channels 19.68, 20.16, 20.16 um (limit 40.0)   RESULT PASS

Flat timing, ``make THREADS=3 check-flat-timing`` (worst slack by clock
pair, ns)::

   slow   clk_il -> clk_il     setup -0.184   hold 0.134
          clk_il -> clk_port   setup  0.851   hold 1.078
          clk_port -> clk_port setup  3.780   hold 0.046
          FAIL setup clk_il -> clk_il -0.184 at u_interleaver.u_port0.command_data[7]$_DFF_P_/D
   fast   clk_il -> clk_il     setup  3.948   hold -0.015
          clk_port -> clk_port setup  7.797   hold -0.058
          FAIL hold clk_il -> clk_il -0.015 at u_interleaver.u_port3.issued_lane[1]$_DFF_P_/SCD
          FAIL hold clk_port -> clk_port -0.058 at ptm_ready[8]
   RESULT FAIL timing slow, 2 failures; RESULT FAIL timing fast, 3 failures

Run 014's flat figures were -2.239 ns of setup and -0.033 ns of hold.
Sign-off, which times the partitions by their views, read -0.069 ns of
setup on the same path and passed hold; the flat check reads a scan input
(``SCD``) and an output port with its own port budget.

Clock tree, ``make THREADS=3 check-clock-tree``::

   slow   clk_il   8414 sinks, latest 4.079, spread 2.942 (limit 0.6)   FAIL
          clk_port 18850 sinks, latest 4.742, spread 1.229              FAIL
          clk_sym  191 sinks, latest 3.345, spread 0.443
          pclk     88 sinks, latest 1.142, spread 0.567
          clk_il -> clk_port skew -1.333 ns (u_registers.line_enable_q[15] -> u_partition3/enable_q[3])  FAIL
          clk_port -> clk_il skew 0.890 ns (u_ingress1.data_q[8] -> g_entry[28].entry_q[0])             FAIL
          clk_il -> clk_sym -0.366, clk_sym -> clk_il -0.342
   fast   clk_il spread 1.328 FAIL; clk_port 0.581; clk_il -> clk_port -0.661 FAIL
   worst sink 4.742 ns (slow) against 6.0

Insertion delay stays within 6.0 ns; the spreads and the clk_il to
clk_port skew miss 0.6 ns as in run 014 (2.658, 1.226, -1.241 ns): the
tree's structure has not changed since.

Strict antennas, ``make check-antenna-strict
ANTENNA_GDS=build/rtx_top/final017/rtx_top.gds CHECKS=build/checks017``
(the kit's antenna deck without its diode credit; about 2 h 30 min)::

   Ant.b_Metal2 4, Ant.b_Metal3 6, Ant.b_Metal4 10, Ant.b_Metal5 10,
   Ant.b_TopMetal1 10, Ant.b_TopMetal2 10; all 50
   FAIL 50 antenna markers
   RESULT FAIL antenna_strict

The 50 markers stand on five gates (two markers each, one per layer from
the first that breaks the rule up): cumulative ratios 205.9 (at x 4642.9,
y 1051.5 um, the clock net that sign-off's antenna check finds), 218.1 to
222.4 (484.4, 1050.7), 227.0 to 235.6 (495.6, 1068.5), 255.8 (2891.2,
2189.4) and 200.3 (2915.5, 2039.0), against 200.
