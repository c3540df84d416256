Run 027: the top's final layout on run 022's tree, signed off but for one figure
====================================================================================

Run 026's build folder survived, so this run goes on from its size-only
stage at commit ``44e28b3`` (the flow of run 026: no flow file changed
after ``1594261``), with ``make THREADS=8 -j3 signoff`` started at 08:55.
It runs the top's polish, trim, hold and final stages, the partition's
sign-off run beside them, then the top's sign-off run and every own check
on the final layouts. All figures are from this run's sessions and reports
(``build/rtx_top/*/summary.txt``, ``build/signoff/rtx_top``,
``build/signoff_steps/*.log``, ``build/checks``) unless a line says otherwise.

Stages
------

Wall time of each OpenROAD session (``build/stage_times.txt``); the
partition's sign-off run (4 threads, 21 minutes) ran beside the polish
stage, and a KLayout session (below) beside the polish and trim stages::

   stage                               minutes   setup / hold after (ns)
   polish (slow corner)                31.6      -0.081 / +0.067 (slow)
   trim (slow and fast in one session) 24.4      -0.089 (slow)
   hold, func mode, fast corner        21.6      +3.358 / +0.051 (fast)
   hold, shift mode, fast corner        3.0      +25.829 / +0.051 (fast)
   final (antennas, setup pass, fill,  113.6     +0.028 / +0.056 (slow)
          stream, extraction)

The trim stage still loads both corners in one session, and its summary's
hold figure (-1.698 ns) is the mixed figure that record 025 describes for
such a session (a clk_port removal path read with a capture latency of
3.876 ns at the fast corner); the one-corner hold sessions after it read
-0.010 ns before and +0.051 ns after their repair. The trim stage's
setup repair times the slow corner, and its figure was checked again by the
final stage's own extraction (-0.076 ns before the setup pass).

The final stage's setup pass
----------------------------

After the antenna rounds (134, 17, 5 and then 0 nets in the round
reports), the final stage extracted its layout in a child session and read
-0.076 ns, as in run 025. One round of the setup pass (commit
``1594261``) then found 54 driver stages on the 12 paths below +0.02 ns
and changed the 30 of them that take 0.2 ns or more, for example::

   final: _28094_ sg13g2_nand2_2 at 251.8 fF, 1.020 ns, sg13g2_buf_16 beside it
   final: _28688_ sg13g2_inv_1 at 112.7 fF, 0.614 ns, now sg13g2_inv_4
   final: place25229 sg13g2_buf_1 at 69.5 fF, 0.651 ns, now sg13g2_buf_4

and routed 147 nets again (detailed routing 555 -> 50 -> 38 -> 0
violations; one antenna round with 1 net, then none). The second
extraction read +0.028 ns, so no path was left below the pass's +0.02 ns
and the pass ended; the stage went on to fill and stream (``final/setup_fix.txt``)::

   round 1: setup -0.076 ns before
   round 1: 54 driver stages on the failing paths, 30 changed
   round 1: nets routed again: 147
   round 2: setup 0.028 ns before

Sign-off
--------

The partition (``make -j3 signoff`` step ``signoff-partition``, 1268 s)::

   SIGNOFF PASS rtx_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run on the same copy of its final layout, at commit
``8da7440`` (``signoff run -j 8 signoff/rtx_top.toml --release -D
top_final=build/rtx_top/final_027 --out build/signoff/release_top_027``,
6806 s beside run 029's final stage and checks)::

   PASS  slack        42 of 42 items passed, 1650 s
   PASS  lvs          11 of 11 items passed, 5015 s
   PASS  drc          3 of 3 items passed, 6806 s
   SIGNOFF PASS rtx_top: 31 passed; not applicable: frozen, rebuilt, faults
   setup_slack_ns=3.0643 hold_slack_ns=0.032083 cell_area_um2=5.4111e+05

The top (step ``signoff-top``, 5056 s, ``signoff run -j 8``)::

   SIGNOFF FAIL rtx_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   fail power_mw: 180.8, recorded as 165.8 (within 3.32)
   setup_slack_ns=0.027865 hold_slack_ns=0.041489 timed_endpoints=42762 power_mw=180.8
   cell_area_um2=1.1313e+06 wire_length_um=6.7177e+06

Every check of the top passed (slack 42 of 42, routing, lvs 11 of 11,
antenna, electrical, clocks, ir, gatesim and the rest) except ``record``:
``runs/signoff.csv`` held run 020's power, 165.8 mW, and this layout
reads 180.8 mW, 9% more; the power check itself passed (4 of 4). The new
clock distribution of run 022 (pads, chains and the skew stage's buffers:
4,267 clock buffers and 502 clock inverters in the final area report) is
the change since run 020 that the figure follows. The figure was recorded
with ``signoff run -j 4 signoff/rtx_top.toml --only power --record``
(section "Record" below). A whole run after it (``signoff run -j 8
signoff/rtx_top.toml --out build/signoff/rtx_top_027``, started at 13:47)
was stopped at 14:41 for the session's time limit while its routing, LVS
and DRC checks ran; the 27 checks it had ended passed, the slack check
among them. The top is therefore not signed off by this run.

Worst slack by mode and corner in the sign-off reports (ns)::

   mode    corner   setup      hold
   func    slow     +0.0279    +0.0562
   func    typ      +2.6656    +0.0690
   func    fast     +3.3756    +0.0415
   shift   slow     +21.6590   +0.0563
   shift   typ      +24.3406   +0.0690
   shift   fast     +25.8610   +0.0444

The project's own checks
------------------------

``make -j3 signoff`` ran every step (``build/signoff_steps``)::

   PASS signoff-partition (1268 s)
   FAIL signoff-top (5056 s)            record only, above
   PASS check-flat-timing (679 s)
   PASS check-clock-tree (357 s)
   FAIL check-antenna-strict (5198 s)
   PASS check-utilization (20 s)
   PASS check-ir (1 s)
   PASS scan-sim-final (394 s)
   PASS sim-fourstate (37 s)
   PASS sim-phase (0 s)
   FAIL sim-phase-gates-final (2025 s)  stopped by hand, see below
   8 passed, 3 failed

Flat timing across both levels (sign-off's netlists and SPEF, kit Liberty)
passes in both modes at both corners: func slow +0.028 / +0.056 ns, func
fast +3.285 / +0.032, shift slow +21.661 / +0.056, shift fast +25.859 /
+0.044 (setup / hold). The per-pair tables are in ``doc/closure.rst``
(``make closure-tables RUN=027``).

The clock tree meets the specification's targets on the final layout::

   slow corner   clk_il spread 0.493, clk_port 0.490, clk_sym 0.100, pclk 0.015 ns
                 latest sink 5.487 ns (u_partition2), limit 6.0
                 clk_il -> clk_port -0.298, clk_port -> clk_il -0.219,
                 clk_il -> clk_sym 0.279, clk_sym -> clk_il -0.243 ns
   fast corner   clk_il 0.260, clk_port 0.215, clk_sym 0.036, pclk 0.019 ns
                 latest sink 2.455 ns; pairs within 0.150 ns

Before and after, on the closure's clock and flat-timing measures (slow
corner unless marked)::

   measure                       run 020 (old tree)   run 027 (run 022's tree)
   clk_il spread                 2.942                0.493
   clk_port spread               1.230                0.490
   clk_il -> clk_port            -1.364               -0.298
   clk_port -> clk_il            0.920                -0.219
   clk_il spread, fast           1.328                0.260
   latest sink                   4.769                5.487
   flat setup / hold             -0.071 / -0.059      +0.028 / +0.032 (fast)
   strict antenna markers        38 at 4 gates        22 at 4 gates

Utilization: partition 51.8%, top 49.4% (targets 52% and 50%, floors 50.5%
and 48.5%); channels 19.68, 20.16, 20.16 um (limit 40). Static IR drop,
both levels added: VDD 0.098%, VSS 0.085% (limit 3%). Scan shift on the
final netlists: 4 + 17 chains, 0 failed.

Divided clocks in phase on the final netlists
---------------------------------------------

The step ``sim-phase-gates-final`` spent over 20 minutes of its slow-corner
run writing the cell delays into the top's netlist: the script made a copy
of the whole 43 MB text for each of 53,175 edits. The run was stopped (the
step's FAIL above), the edit loop was made one pass (commit
``4aef214``; the same text, checked by checksum on the partition's final
netlist, 541 s before and 6 s after), and the two corners ran on the new
script: the fast corner inside the same step, the slow corner by ``make
phase-gates-run STAGE=final PHASE_RUN_CORNER=slow``. Both pass, on the
final netlists with the fill and decap cells left out (1,367,263) and SDF
from the sign-off SPEF::

   PHASE PASS: 7 probes, 11 rst_n releases, 4 presetn alone, 4 scan exits,
               every divided clock edge in phase, no runt pulse
   slow: ptm_clk 4.612 ns, lane_clk 4.703 ns after clk_il at the pin;
         clk_port gates 2.674 to 2.776 ns, clk_sym gate 2.672 ns
   fast: ptm_clk 2.081 ns, lane_clk 2.111 ns; gates 1.246 to 1.302 ns
   first common edge at the 2nd, 3rd, 4th clk_il edge after a release:
         slow 5, 6, 0 times; fast 2, 9, 0 times
   prepare and compile 165 s (slow), 181 s (fast); simulation 57 and 55 s

Strict antenna deck
-------------------

The kit's deck without its diode credit finds 22 markers on the final GDS
(Ant.b_Metal2 2, Metal3 4, Metal4 4, Metal5 4, TopMetal1 4, TopMetal2 4),
at four gate shapes of two gates on two nets of the top, none inside the
partition's cell. Each marker is a cumulative ratio just over the deck's
200, and a gate once over stays over on every higher layer:

* two gate shapes at x 2148.3 and 2149.2 um, y 1958.6 and 1960.1 um, the
  SCD input of ``u_ingress0.head_q[1]`` (sg13g2_sdfrbpq_1) on net
  ``head_data[6]``: Metal1 2.45 + Metal2 199.33 = 201.78 from Metal2 up;
* two gate shapes at x 11.2 um, y 1924.8 and 1926.8 um, at the west edge,
  the A input of the hold delay cell ``hold31472`` (sg13g2_dlygate4sd3_1)
  on the input port net ``ptm_data[61]``: Metal1 3.87 + Metal2 177.01 +
  Metal3 20.49 = 201.36 from Metal3 up.

OpenROAD's ``check_antennas -net ... -verbose`` on the final database (a
scratch session) gives the same nets cumulative ratios of 199.33 on Metal2
and 196.62 on Metal3 against 200: it counts the routed metal but not the
cell's own Metal1 pin, which the deck adds (2.45 and 3.87). Both nets lie
under the rule by less than that share, so the final stage's report lists
no net, and its antenna rounds repair only what that check reports; the
margin of 30% that ``repair_antennas`` is given applies only once a round
runs. The markers near the partitions' south edge that runs 019 and 020
showed are gone. The cause lies in the top's final stage, and no fix is
made at this commit. A repair round with a margin was tried in a scratch
session on the final database: ``repair_antennas sg13g2_antennanp
-iterations 1 -ratio_margin 5``, then ``-ratio_margin 3``, each reported
``Found 0 antenna violations`` (that session had no global routing of its
own, which the command's check may need), so a margin round is not shown
to catch these nets; the next attempt must be seen to put a diode on
both.

A strict-deck run on a scratch GDS streamed from the size-only stage's
database (before the final stage's antenna rounds) found 1617 markers, so
the final stage's rounds remove all but these.

Record
------

``signoff run -j 4 signoff/rtx_top.toml --only power --record --out
build/signoff/record_top`` wrote this layout's power into
``runs/signoff.csv`` (see the figures file's diff in the commit).

Pictures
--------

``runs/027_top_final.png`` is the final stage's layout picture
(``build/rtx_top/final/layout.png`` scaled to 1800 px), and
``runs/027_top_clock_final.png`` the routed clock nets of the final
database (``make clock-picture CLOCK_PICTURE_STAGE=final``).

Sign-off of the top at the recorded figure (next session)
---------------------------------------------------------

The final layout was copied to ``build/rtx_top/final_027`` (so that the
next final stage could run beside it), and the whole run was repeated on
the copy, from commit ``f8de2c5`` (``signoff run -j 8 signoff/rtx_top.toml
-D top_final=build/rtx_top/final_027 --out build/signoff/rtx_top_027``,
6614 s beside a final stage and the hand-off views)::

   PASS  slack        42 of 42 items passed, 1712 s
   PASS  routing      6 of 6 items passed, 3714 s
   PASS  lvs          11 of 11 items passed, 4987 s
   PASS  drc          3 of 3 items passed, 6614 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=1.1313e+06 wire_length_um=6.7177e+06 power_mw=180.8 period_ns=8.695
            setup_slack_ns=0.027865 hold_slack_ns=0.041489 timed_endpoints=42762 ...
   SIGNOFF PASS rtx_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run on its final layout, at commit ``afcde5e``
(``signoff run -j 8 signoff/rtx_partition.toml --release --out
build/signoff/release_partition``, 1241 s)::

   SIGNOFF PASS rtx_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open after this run
-------------------

* The top's whole sign-off run after the record: done in the next
  session, SIGNOFF PASS (above).
* The two strict-deck nets above.
* The top's hand-off views and their model check (``make handoff-top``
  was started at 14:17 and stopped at 14:41, after its slow-corner
  extraction); release 1.0.
* One ``make signoff`` from an empty build folder: this run went on from
  run 026's build. By the two runs' stage times, the top's layout alone
  took about 8.5 hours at ``THREADS=8`` on this machine (run 026 to the
  size-only stage 5 h 16 min, this run 3 h 15 min after it).
