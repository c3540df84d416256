Run 031: make signoff from an empty build folder with the corrected shift constraints
=====================================================================================

Run 031 is ``make -j3 signoff`` from an empty build folder at commit
``56e3047`` (clean tree, ``THREADS=8``), started at 03:39. It is the first
layout of the top built with the corrected scan shift constraints of run
030, which time the registers behind the five divider gates. Since the
constraints are an input of the top's floorplan stage, every top stage
ran again; the partition's constraints did not change, and its stages
repeat run 030's.

All figures are from this run's sessions and reports, as each line says.

The corrected constraints in the flow
-------------------------------------

The top's hold stage (scan shift, fast corner, on the skew database) and
the post-route ECO passes now see the shift-mode paths behind the divider
gates, and repair them (``build/rtx_top/*/run.log`` and ``summary.txt``)::

   stage / pass                  run 030 (earlier constraints)       run 031
   hold, shift fast              1337 endpoints, 1217 buffers        1613 endpoints, 1547 buffers
   hold, func fast               1335 endpoints,  722 buffers        1105 endpoints,  427 buffers
   hold, func slow                  9 endpoints,    8 buffers           9 endpoints,    8 buffers
   ECO func slow, before/after   -1.817 / -0.140  ->  -1.119 / -0.012   -1.615 / -0.083  ->  -0.718 / -0.013
   ECO func fast, before/after   +3.333 / -0.079  ->  +3.332 / +0.004   +3.292 / -0.075  ->  +3.291 / +0.012
   ECO shift fast, before/after  +25.836 / +0.004 -> +25.836 / +0.004   +25.858 / -0.050 -> +25.858 / +0.012
   ECO shift slow, before/after  +21.639 / -0.001 -> +21.639 / +0.067   +21.697 / -0.012 -> +21.697 / +0.079

(setup / hold in ns, on each pass's own extraction.) The shift-mode pass
at the fast corner now finds hold to repair (-0.050 ns before), where run
030's found none. The top's detailed routing ended after its 64
iterations with 2 shorts to VSS on Metal5 (``route/drc.rpt``, x 4215 to
4226 um, y 1250 um); the first ECO pass routed them away (0 violations).

Where the run stands
--------------------

The sign-off command's timing checks on the top's hold-fix database
(``signoff run -j 4 signoff/rtx_top.toml --only
slack,constrained,clocks,sdc,exceptions -D top_final=build/rtx_top/hold_fix
--out build/signoff/slack_holdfix_031``, 265 s)::

   FAIL  slack        42 of 43 items passed, 129 s
         fail pending/*: nothing fails under the pending row rtx_top:slack: remove the row
   PASS  clocks, constrained, exceptions, sdc
   figures: period_ns=8.695 setup_slack_ns=0.00186 hold_slack_ns=0.037037 timed_endpoints=46411

Every timing item passes in both modes at every corner; the only failure
is the pending row with nothing under it, which was removed, so
``signoff/pending`` is empty. On run 030's hold-fix database the same
checks missed shift-mode hold by 0.065 ns. The layout picture of this
database is ``runs/031_top_hold_fix.png``.

The session had to land at 09:10 while the top's final stage ran (started
08:29; 87 minutes in run 030), so the make was stopped there. The top's
final layout, its sign-off run, the strict antenna deck, flat timing,
clock tree, IR, scan and phase checks on it, and the top's hand-off views
have not run. ``make signoff`` goes on from the final stage, since no
input of an earlier stage has changed since ``56e3047``.


Stage times
-----------

From ``build/stage_times.txt``. The two levels ran side by side. Beside
the top ran the partition's sign-off run (8 threads, 04:13 to 04:27), its
release run (4 threads, 04:36 to 05:00), its hand-off views and model
check, two bench sessions of up to 4 threads, and from 05:39 to 06:13 the
flat timing check and its held-gates case on run 030's layouts (4
threads). From 05:39 to about 06:15 the machine was oversubscribed (about
23 threads on 15 cores), so the top's routing and first ECO pass took
longer than they would alone::

   level       stage                 start   end     minutes   run 030
   partition   floorplan, grid       03:40   03:40     0.1       0.1
   partition   placement             03:40   03:41     0.9       0.9
   partition   clock tree            03:41   03:42     1.3       1.1
   partition   routing               03:42   03:52    10.3      11.2
   partition   ECO (two sessions)    03:52   04:02    10.3      11.3
   partition   final                 04:02   04:11     8.9      10.1
   partition   views (3 corners)     04:11   04:13     1.5       1.8
   top         floorplan, grid       03:41   03:41     0.2       0.2
   top         placement             03:41   03:53    11.8      12.4
   top         clock tree            03:53   03:59     6.2       6.8
   top         skew                  03:59   04:01     2.0       2.0
   top         hold (4 sessions)     04:01   04:04     3.1       2.9
   top         routing               04:04   05:41    97.2      70.8
   top         ECO (4 sessions)      05:41   06:55    74.1      69.7
   top         size-only             06:55   07:14    19.0      16.8
   top         polish                07:14   07:46    31.0      17.9
   top         trim                  07:46   08:05    19.0      14.8
   top         hold (2 sessions)     08:05   08:29    24.4      19.1
   top         final                 08:29   stopped            87.0

The top's routing took 26 minutes more than run 030's: its detailed
routing ran all 64 iterations (run 030's ended at 40) on the last one to
five violations, and the session before it ran beside the partition's
sign-off and release runs. The polish stage's detailed routing also
spent its last iterations on seven shorts on Metal5 and ended with none.
The post-route stages (size-only to hold) end at setup -0.251, -0.076 and
+0.002 ns on their extractions (run 030: -0.235, -0.081, -0.089), the
functional hold pass at +0.037 ns, and the shift-mode hold pass found one
endpoint at +0.045 ns, under its 0.05 ns margin, and gave it a delay cell
(run 030's found none).

Why the whole run exceeds six hours
-----------------------------------

Most of the top's layout time is detailed routing. Each post-route stage
(the four ECO passes, size-only, polish, trim, the two hold sessions'
repair and each antenna or setup round of the final stage) routes its
changed nets again with ``detailed_route``, and every such call sweeps the
whole die in its first iterations whatever the size of the change: in run
030 the calls took 8.8 to 16.6 minutes each, 15 of them after the first
routing (``build/rtx_top/*/run.log``, DRT-0267 after DRT-0198)::

   stage            detailed_route calls   minutes   stage minutes
   route            1                      63.2       70.8
   ECO (4 passes)   4                      49.8       69.7
   size-only        1                      11.0       16.8
   polish           1                      12.4       17.9
   trim             1                       8.8       14.8
   hold (2)         1                      12.0       19.1
   final            7                      61.7       87.0
   all              16                    218.9      296.1

So 219 of the 321 minutes of run 030's top layout went to detailed
routing, 156 of them to the 15 incremental calls. The top's sign-off run
(DRC and LVS of 1.05 million instances) and the checks behind it add
about one hour. The stages that put the run over six hours are therefore
the top's routing, ECO and final stages and the top's sign-off run; a
run within six hours needs fewer routed repair stages (one ECO session
that repairs every mode and corner, and fewer antenna rounds), which
changes the closure flow and needs its own rebuild.

Checks run on run 030's layouts
-------------------------------

With the corrected constraints (commit ``348e073``) and the check's new
rule for untimed endpoints, the flat timing check on run 030's sign-off
netlists and parasitics (``make BUILD=<run 030's folder> THREADS=4
check-flat-timing``)::

   func slow    setup +0.031  hold +0.056   4 unconstrained (2 forwarded clock ports, 2 synchronizer first stages)   PASS
   func fast    setup +3.304  hold +0.032                                                                         PASS
   shift slow   setup +18.910 hold +0.056   2 unconstrained (the forwarded clock ports)                           PASS
   shift fast   setup +24.807 hold -0.047   FAIL hold clk_il -> clk_il -0.047 at u_rrc_router.hold_data_q[7]$_DFF_P_/D

which is the shift-mode hold miss that sign-off found on the same layout
(-0.066 ns with its 5% derates). The held-gates bad case of the check
(``make check-flat-timing-held-case`` on the same folder) first failed
on its own grep: the check failed as meant (``FAIL 40611 endpoints have
no check in shift mode``), but it lists the first ten endpoints in the
timer's order, ports first, and the case looked for an internal name.
The case now asks for a count of at least 1,000 (commit ``fec117f``) and
passes: ``PASS check-flat-timing failed on the shift mode with the
divider gates held``.

Partition sign-off and hand-off at ``56e3047``
----------------------------------------------

* The partition's sign-off run in the make: ``SIGNOFF PASS rtx_partition:
  30 passed`` (860 s), setup +3.0643 ns, hold +0.032083 ns, run 027's
  figures.
* The partition's release run (``signoff run -j 4 signoff/rtx_partition.toml
  --release --out build/signoff/release_partition_031``): ``SIGNOFF PASS
  rtx_partition: 30 passed``.
* ``make -j3 handoff-partition`` and ``make THREADS=4 check-handoff-model
  HANDOFF_LEVELS=rtx_partition``: the model passes at every corner and
  mode (6 of 6).

The bench gained two runs while the layout ran (commits ``e69894a`` to
``f112990``, merged at ``9c302a2``): a partition-level bench of
``rst_port_n`` alone in traffic, and the top's ``roles`` run, which gives
NACK roles to lines of every partition. The sign-off mutants checks of
those commits catch partition 30 of 30 and 18 of 20, top 26 of 30 and 19
of 20 (``doc/verification.rst`` section 3.1 lists the survivors with
their reasons). The partition's extra bench does not count in a release
run, so a release run of the partition still lists ``il_count`` without
reset as a survivor. These files are not inputs of any layout stage.
