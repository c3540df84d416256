Run 030: make signoff from an empty build folder, and scan shift untimed behind the divider gates
==================================================================================================

The build folder of runs 027 to 029 was lost with its machine. Run 030 is
the first ``make -j3 signoff`` from an empty build folder, started at
21:47 at commit ``7648a85`` (clean tree, ``THREADS=8``, log of each
OpenROAD session's wall time in ``build/stage_times.txt``). While it ran,
a probe of the forwarded-clock output in scan shift found that the top's
shift-mode constraints leave every register behind the divider gates
untimed. That finding stops release 1.0 on this run's layouts, so this
record has two parts: the rebuild and its stage times, and the shift-mode
gap with its fix.

All figures are from this run's sessions and from scratch sessions on its
databases, as each line says.

Stage times on this machine
---------------------------

From ``build/stage_times.txt`` (wall time of each session, start and end
from its log). The two levels ran side by side; from 22:23 the partition's
sign-off run (8 threads) ran beside the top's routing, from 22:44 the
partition's hand-off views and their model check, from 00:30 the
partition's release run (4 threads) beside the top's ECO stage, and
scratch sessions of 2 to 4 threads (below) beside the top's later stages::

   level       stage                 start   end     minutes
   partition   floorplan, grid       21:47   21:47     0.1
   partition   placement             21:47   21:48     0.9
   partition   clock tree            21:48   21:49     1.1
   partition   routing               21:49   22:00    11.2
   partition   ECO (two sessions)    22:00   22:11    11.3
   partition   final                 22:11   22:21    10.1
   partition   views (3 corners)     22:21   22:23     1.8
   top         floorplan, grid       21:48   21:48     0.2
   top         placement             21:48   22:00    12.4
   top         clock tree            22:00   22:07     6.8
   top         skew                  22:07   22:09     2.0
   top         hold (4 sessions)     22:09   22:12     2.9
   top         routing               22:12   23:23    70.8
   top         ECO (4 sessions)      23:23   00:33    69.7
   top         size-only             00:33   00:49    16.8
   top         polish                00:49   01:07    17.9
   top         trim                  01:07   01:22    14.8
   top         hold (2 sessions)     01:22   01:41    19.1
   top         final                 01:41   03:08    87.0

Synthesis of both levels took under a minute before 21:47 and writes no
session time. Step results of the make (``build/signoff_steps``)::

   PASS signoff-partition (924 s)
   PASS sim-fourstate (22 s)
   PASS sim-phase (0 s; built and run in the four-state step's make)

This machine ran the same sessions about 1.7 to 2 times as fast as that of
run 026 (partition placement 52 s against 90, top placement 743 s against
1,512, routing 71 minutes against 114, ECO 70 against 126). The top's
detailed routing took 40 iterations; from the 16th on, fewer than 300
violations were left and each iteration ran on about one core for one to
two minutes (shorts and spacing on TopMetal1), so about 25 of its 71
minutes went to the last few hundred violations.

The top's final stage repeated run 029's (``build/rtx_top/final``): 44
nets at or over 90% of the cumulative antenna rule, 43 diodes, the same
two strict-deck nets among them, and its setup pass ``round 1: setup
-0.079 ns before``, 23 of 42 driver stages changed, 126 nets routed again,
``round 2: setup 0.031 ns before``. From 03:08 the make ran the top's
sign-off run (8 threads) with the strict antenna deck, the scan simulation
and the utilization check beside it::

   PASS check-utilization (21 s)
   PASS scan-sim-final (246 s)

The sign-off run, the strict antenna deck and the checks that read the
sign-off run (flat timing, clock tree, IR, phase on the final netlists)
had not ended at 03:23, when the make was stopped so that the session
could land, so this run has no closing line. Measured so far, the whole run takes the 5 h 21 min to the end of
the top's final stage plus the top's sign-off run and the checks behind
it (84 to 107 minutes on run 026's slower machine, so about one hour here):
about six hours and a half, over the six hours that the closure allows.
The top's routing, ECO and final stages (228 minutes) take most of it.

The top's final layout, ``runs/030_top_final.png``
(``build/rtx_top/final/layout.png``): the same floorplan, clock tree and
routing as run 029's.

The rebuild repeats the earlier runs
------------------------------------

* The partition's sign-off run in the make: ``SIGNOFF PASS rtx_partition:
  30 passed``, setup +3.0643 ns, hold +0.032083 ns, cell area 541,110 um2,
  wire 1.609e6 um, power 14.819 mW: run 027's figures.
* The partition's release run on this layout, at ``7648a85``
  (``signoff run -j 4 signoff/rtx_partition.toml --release --out
  build/signoff/release_partition_030``, 1,395 s): ``SIGNOFF PASS
  rtx_partition: 30 passed``, the same figures.
* The partition's hand-off views (``make -j3 handoff-partition``, manifest
  at commit ``7648a85``) pass the model check at every corner and mode
  (``make THREADS=4 check-handoff-model HANDOFF_LEVELS=rtx_partition``, 99
  s).
* The top's ECO stage repeats run 026's figures session by session
  (``build/rtx_top/eco*/summary.txt``)::

     pass          before              rerouted   after
     func slow     -1.817 / -0.140     3630       (repaired +0.052 / +0.050)
     func fast     +3.333 / -0.079     1235       +3.332 / +0.004
     shift fast    +25.836 / +0.004    98         +25.836 / +0.004
     shift slow    +21.639 / -0.001    12         +21.639 / +0.067

  and the size-only, polish, trim and hold stages end at setup -0.235,
  -0.081 and -0.089 ns on their extractions and hold +0.051 ns at the fast
  corner, as in runs 026 and 027.

Scan shift is not timed behind the divider gates
------------------------------------------------

The hand-off's forwarded-clock output wrote arrivals of 0.0 ns for
``ptm_clk`` and ``lane_clk`` in scan shift (record 029). A scratch OpenROAD
session on this run's routed top database with the shift constraints
(``flow/constraints/rtx_top_shift.sdc`` at ``7648a85``) showed why::

   [WARNING STA-1062] generated clock ptm_clk source pin ptm_clk missing paths from master clock clk_il.
   u_clock_reset.u_gate_port0.u_cell: CLK sim X, GATE sim 0, SCE sim 1, GCLK sim 0
   u_partition0/clk_port clocks 0   (and u_partition1 to 3)
   Warning: There are 2799 unconstrained endpoints.

In scan shift ``test_mode`` holds each divider gate's SCE at 1 and, through
the divider's enable logic (``enable_port = run_q & ~test_mode &
~count[0]``), its GATE at 0. The cell (``sg13g2_slgcp_1``) latches GATE or
SCE, so it passes every clk_il pulse, as the gate-level phase and scan
simulations show; the timer instead takes its output as the constant 0
and stops clk_il there. Every register behind the five divider gates, the
clk_port and clk_sym regions of the top and the four partitions' clock
pins (40,612 endpoints of the flat netlist of both levels at placement,
below), had no check in scan shift, in
the flow's shift-mode repair sessions, in the flat check and in the
sign-off command's shift-mode timing alike. The sign-off command's
``constrained`` check passed, since a clock held at a constant by case
analysis is a legitimate way for a mode to switch a clock off. The
partition's own shift constraints are not affected (its 91 clock gates
all evaluate to X; 0 unconstrained endpoints on its final database).

The fix (commit ``348e073``) sets the five divider gates' GATE pins to 1
in the shift constraints, the value the cells' enable has in that mode,
with its reason in the file; the timer warns that the value differs from
the propagated 0 (STA-1521), which is the intent. With it, on the same
routed database, 2 endpoints are unconstrained (the forwarded clock ports,
which are clock outputs), and an early sign-off run on the placed top
times 46,409 endpoints instead of 42,760 (``signoff run --early``,
``constrained``, ``sdc`` and ``exceptions`` pass).

What the corrected constraints find on this run's layout. The sign-off
command's timing checks on the hold-fix database, from a second checkout
with the fix (``signoff run -j 4 signoff/rtx_top.toml --only
slack,constrained,clocks,sdc,exceptions -D top_final=build/rtx_top/hold_fix``,
342 s)::

   FAIL  slack        41 of 42 items passed
         fail hold/shift/fast_1p32V_m40C: -0.064956 ns (at least 0), rrc_data[7] to
         u_rrc_router.hold_data_q[7]$_DFF_P_/D; 5 of 19245 endpoints miss, by 0.1548 ns in all
   PASS  exceptions, clocks, constrained, sdc

The path is a tester input (``rrc_data[7]``, minimum input delay 0 ns
against the mean clk_il port-register arrival) into a clk_sym-region
register, whose clock comes through ``u_gate_sym`` and its chain of
balance buffers (``build/signoff/shift_probe_holdfix/timing/shift/fast_1p32V_m40C/hold.rpt``
in that checkout). The flow's shift-mode hold repair never saw it. The same checks on the final layout
(``-D top_final=build/rtx_top/final``, 486 s), where the pending row now
marks the item open::

   OPEN  slack        41 of 42 items passed
         fail hold/shift/fast_1p32V_m40C: -0.065715 ns (at least 0), rrc_data[7] to
         u_rrc_router.hold_data_q[7]$_DFF_P_/D; 6 of 19245 endpoints miss, by 0.1651 ns in all
   PASS  constrained
   figures: setup_slack_ns=0.031419 hold_slack_ns=-0.065715 timed_endpoints=46411

The flow repairs such paths once it sees them: the top's hold stage,
scan shift at the fast corner, on this run's skew database in a scratch
folder (``flow/rtx_top/hold.tcl``, estimates from placement, 0.06 ns
margin)::

   constraints at 7648a85:  Found 1337 endpoints with hold violations.  Inserted 1217 hold buffers.
   with the fix:            Found 1613 endpoints with hold violations.  Inserted 1547 hold buffers.

So the top's layout must be rebuilt with the corrected constraints; since
they are an input of the top's floorplan stage, ``make`` redoes the top
from there.

New checks and their bad inputs
-------------------------------

* ``make check-flat-timing`` now fails on any endpoint without a check in
  either mode besides the forwarded clock ports and the data inputs of
  synchronizer first stages (commit ``433f827``). Its bad case is
  ``tests/cases/check_flat_timing_held_gates.tcl``, which takes the
  divider gates' case values back (``make check-flat-timing-held-case``).
  That make target reads the sign-off run's netlists and has not run yet;
  the check's sta session was run directly, as development runs on this
  run's placed netlists (``TOP_SPEF=none``, so no run of it can pass), scan
  shift at the fast corner::

     with the fix:      unconstrained endpoints: 2, of them 0 synchronizer first stages, 0 others besides the forwarded clock ports
     bad case:          FAIL 40612 endpoints have no check in shift mode: {lane_data[0]} ...

  and the functional mode at the slow corner: 4 unconstrained, 2 of them
  synchronizer first stages (``u_apb.u_request_sync.stage1[1]``,
  ``u_clock_reset.u_run_sync.stage1``), none other.
* The hand-off's constraints session stops where the forwarded clock's
  master does not reach the port's driver, instead of writing arrivals of
  0.0 (commits ``348e073``, ``37ffe83``). On this run's hold-fix database,
  in a development set with the fix, it writes shift-mode lines (fast
  corner: ``ptm_clk`` -0.120 / -0.146 ns, ``lane_clk`` -0.071 / -0.098 ns
  against a clk_il reference register), and the model session sets the 5
  case values and gives both forwarded clocks their early-latency arcs;
  with the constraints of ``7648a85`` it stops with ``clk_il does not
  reach the driver of the forwarded clock's port ptm_clk in shift mode``.
* The model's constraints leave out case values on pins inside the level,
  which name no object of the model; the model session sets them from the
  level's own constraints before it writes the model.

What this means for the earlier results
---------------------------------------

The sign-off passes of runs 020 to 029 and the flat checks' shift-mode
figures stand as runs of those constraints, but they did not time scan
shift behind the divider gates. The shift-mode hold target is therefore
not shown on any layout so far; on this run's final layout (equal to run
029's) it is missed by 0.066 ns at 6 endpoints. The functional
mode is not affected: its clocks are defined at the gates' outputs.
The hand-off views of runs 028 and 029 carry the same gap in their
shift-mode models and constraints.
