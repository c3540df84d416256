Run 020: the last antenna net lifted, and the top's whole sign-off run
======================================================================

Run 020 rebuilds the top's polish, trim and final stages on run 016's
size-only database (``resize``) with commits ``bbbd25e`` (polish),
``cb6796f`` (trim) and ``8326cad`` (final), and runs the whole sign-off
command on the result. The three stages ran from a worktree of those
commits into a scratch build folder whose earlier stages were links to the
main build folder's (``BUILD_DIR`` given to OpenROAD directly, ``-threads
8``); their folders were then moved into the main build folder, and each
stage's input hash was written by the Makefile's own rule, so ``make top``
takes them as built.

Polish stage
------------

The split of a clock leaf driver now checks its input net first. From the
stage's log and ``summary.txt``::

   polish: clock leaf clkbuf_leaf_30_clk_port_regs (sg13g2_buf_8) split, 4 + 4 sinks
   polish: clock leaf clkbuf_leaf_2_clk_port_regs (sg13g2_buf_8) split, 4 + 4 sinks
   polish: clock leaf clkbuf_leaf_0_clk_port_regs (sg13g2_buf_4) split, 3 + 4 sinks
   polish: clock leaf clkbuf_5_5_0_clk_il_root_regs (sg13g2_buf_16) split, 3 + 3 sinks
   polish: clock driver clkbuf_5_2__f_u_interleaver.u_scheduler.gen_row[0].row_clk: its input net
           clknet_2_0_0_u_interleaver.u_scheduler.gen_row\[0\].row_clk is full,
           clkbuf_2_0_0_u_interleaver.u_scheduler.gen_row\[0\].row_clk is split first
   polish: clock leaf clkbuf_2_0_0_u_interleaver.u_scheduler.gen_row\[0\].row_clk (sg13g2_buf_16) split, 4 + 4 sinks
   polish: clock leaf clkbuf_5_2__f_u_interleaver.u_scheduler.gen_row[0].row_clk (sg13g2_buf_16) split, 3 + 3 sinks
   [INFO RSZ-0038] Inserted 111 buffers in 158 nets.
   polish: _23320_ buffered beside _42585_/Y
   before: setup -0.181 ns, hold -0.225 ns
   clock leaf nets split: 6
   repaired: setup 0.107 ns, hold -0.106 ns
   nets routed again: 1204          (router: 7382 ... 1073, 1, 0 violations)
   after: setup -0.219 ns, hold -0.226 ns

The new rule for partition-input nets (a buffer beside the driver when an
antenna cell at a partition input reads over 85% of the slow limit, 2.131
ns) found no such net on this stage's extraction, so it did nothing in this
run.

Trim stage
----------

::

   before: setup -0.219 ns, hold -0.226 ns
   trim: place22691/X sg13g2_buf_1 -> sg13g2_buf_2
   buffers upsized for their load: 1
   partition-input drivers upsized for slew: 0
   sized: setup 0.114 ns, hold -0.226 ns
   nets routed again: 13
   after: setup -0.066 ns, hold -0.226 ns

The trim stage's new rule (the same 85% bound, upsizing the driver) also
found no net over it. Run 018's trim database had three such antenna cells
(``antenna_partition_781/A`` 2.402 ns, ``778/A`` 2.316, ``555/A`` 2.183; a
probe session on that database); on run 020's the rule printed none, so
none stood over 2.131 ns. Neither rule was therefore exercised; the slew result below comes from a
different route of the same nets, and a later layout may need the rules.
The flow's hold figures are with both corners loaded (see run 016).

Final stage
-----------

::

   [INFO ANT-0002] Found 164 net violations.   [INFO GRT-0015] Inserted 256 diodes.
   [INFO ANT-0002] Found 5 net violations.     [INFO GRT-0015] Inserted 5 diodes.
   [INFO ANT-0002] Found 1 net violations.     [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   antenna: clknet_3_0__leaf_u_interleaver.u_port3.command_clk Metal2 run x 4636.8 y 1051.2-1303.2 um lifted to Metal4
   [INFO DRT-0199]   Number of violations = 11. ... 1 ... 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 996841 filler instances.

The lift was tried first on run 018's trim database in a scratch session
(the net's guides edited, its wire removed, ``detailed_route``): the net's
check passed and the router ended at 0 violations after its fourth
iteration. The stage's own report (slow corner, one corner loaded): setup
-0.071 ns, hold +0.148 ns, no slew miss; 76 minutes.

.. image:: 020_top_final.png

Whole sign-off run
------------------

A first whole run on this layout (``signoff run -j 6 signoff/rtx_top.toml
--record``) was stopped after 16 minutes: its antenna check had passed and
failed only on the pending row ``rtx_top:antenna`` (``nothing fails under
the pending row: remove the row``). The rows ``rtx_top:antenna`` and
``rtx_top:electrical`` were removed (commit ``201e05e``; the stage's own
report had no slew or fanout miss of sign-off's kind) and the whole run
started again, with nothing heavy beside it (run 019's had been stopped by
the out-of-memory killer). Its verdicts, in the order printed::

   PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, equiv 6/6,
         placement 3/3, bench 12/12, crossings 10/10, grid 7/7,
         coverage 3/3
   PASS  antenna      1 of 1 items passed, 698 s
   PASS  gatesim      16 of 16 items passed, 1044 s
   PASS  power 4/4, rtl 6/6, macros 11/11, parasitics 3/3
   PASS  electrical   19 of 19 items passed, 2030 s
   PASS  slack        42 of 42 items passed, 2052 s
   PASS  corners 12/12, clocks 22/22, exceptions 3/3, sdc 21/21,
         constrained 19/19
   PASS  ir           2 of 2 items passed, 2388 s
   PASS  lvs          11 of 11 items passed, 3894 s
   PASS  routing      6 of 6 items passed, 4043 s
   PASS  mutants      2 of 2 items passed, 4142 s
   PASS  drc          3 of 3 items passed, 5314 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rtx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=165.8 period_ns=8.695 setup_slack_ns=0.041254
            hold_slack_ns=0.051419 timed_endpoints=42769 ...

Items read from ``build/signoff/rtx_top/report.json``:

- slew at the slow corner: worst ``u_interleaver.u_bank1.u_ram/A_DIN[50]``
  0.4273 ns against 0.5952 (no antenna cell of a partition input among the
  worst); load ``place22953/X`` 280.8 fF against 300; fanout 8 at most
  (``place25304/X``);
- clock slew 138.59 ps against 150 at the typical corner; port skew within
  each limit at every corner;
- ir: VDD 0.06725% (0.807 mV) and VSS 0.064167% (0.77 mV), ideal supplies
  at the 189 and 192 pin shapes on TopMetal2;
- drc: 590 KLayout rules; the back-end table in 1248 s, the front-end
  tables in 1542 s, the wells tables in 3005 s (the
  partition and the SRAM are black boxes, checked in their own runs; the
  kit's extra rules are left out for a design over 10,000 cells, and
  density was not checked);
- lvs: 1,053,098 instances, 55,842 nets and 404 ports compared; 0 opens,
  0 shorts.

The 17 figures went to ``runs/signoff.csv`` (``--record``).

The own checks on run 020's layout and sign-off files
-----------------------------------------------------

``make check-flat-timing THREADS=2 CHECKS=build/checks020``::

   slow: all paths -0.071 setup, 0.049 hold
         FAIL setup clk_il -> clk_il -0.071 at u_interleaver.u_port0.command_data[7]$_DFF_P_/D
   fast: all paths 3.277 setup, -0.059 hold
         FAIL hold clk_port -> clk_port -0.059 at ptm_ready[8]

Sign-off's slack check read +0.041 ns of setup on the same layout; the
flat setup path lies wholly in the top, so the difference (0.112 ns) is
between the two timers' settings and is not yet explained. The hold miss is
the output port ``ptm_ready[8]`` against its output delay, as in run 017.

``make check-clock-tree THREADS=2 CHECKS=build/checks020``::

   slow: clk_il spread 2.942, clk_port 1.230, clk_sym 0.443, pclk 0.567 (limit 0.6)
         clk_il -> clk_port -1.364, clk_port -> clk_il 0.920, worst sink 4.769 ns
   fast: clk_il spread 1.328, clk_port 0.599; clk_il -> clk_port -0.682

``make check-utilization``: 51.9% and 49.4% against 52% and 50%; PASS.

``make scan-sim STAGE=final`` (run 020's final netlists): 17 top chains,
1811 shift cycles, 0 failed; SCAN SIM PASS.

``make check-ir CHECKS=build/checks020`` (after commit ``4ddabff``; the
check had failed on the command's item text, which writes ``(at most 1.5)``
where the check expected ``(at most 1.5 %)``)::

   Rail            rtx_partition                rtx_top      Sum
   VDD         0.017%    0.20 mV      0.067%    0.81 mV   0.084%
   VSS         0.016%    0.19 mV      0.064%    0.77 mV   0.080%
   RESULT PASS ir

``make check-antenna-strict CHECKS=build/checks020`` (65 minutes)::

   Ant.b_Metal2 2, Ant.b_Metal3 4, Ant.b_Metal4 8, Ant.b_Metal5 8,
   Ant.b_TopMetal1 8, Ant.b_TopMetal2 8; all 38
   RESULT FAIL antenna_strict

The markers stand at four gates: two inside ``rtx_partition``'s own cell
(a Metal2 ratio of 217.1 at x 484.4, y 1051.7 um of the partition, and one
from Metal3 up at x 495.6, y 1068.5) and two in the top near the
partitions' south edge (x 2891.2, y 2190.4 and x 2915.9, y 2039.0, from
Metal4 up). The top's clock leaf net and the gate near x 2326 um that run
019's GDS showed are gone.
