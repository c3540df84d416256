Run 026: both levels rebuilt from an empty build folder
========================================================

The build folder of runs 022 to 025 was lost with its machine, so this run
rebuilds both levels from committed files, at ``THREADS=8``, with
``make THREADS=8 -j2 rtx_top-hold-fix`` started at 02:40 from commit
``904baee`` (the same flow as run 025's, with the polish stage's
partition-input rule removed; the rule had fired on nothing at its own
bound on run 025's layout, so no result changes by it). The final stage
that follows the hold stage was given a setup pass after its antenna rounds
(commit ``1594261``); it was tried on this run's routed database in a
scratch session, and the main run had not reached it when this record was
written. All figures are from this run's OpenROAD and sign-off sessions
unless a line says otherwise.

The rebuild repeats the earlier runs
------------------------------------

At a fixed thread count the flow repeats its results:

* the partition's final stage reads setup +3.064 ns and hold +0.092 ns on
  its own extraction (run 023: +3.064 ns), and the sign-off command passes
  it again, with the same figures as run 023::

     signoff run -j 4 signoff/rtx_partition.toml --record    (43 minutes)
     SIGNOFF PASS rtx_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     setup_slack_ns=3.0643 hold_slack_ns=0.032083 cell_area_um2=5.4111e+05 wire_length_um=1.609e+06

  ``runs/signoff.csv`` held the partition's cell area and wire length of an
  earlier layout (542,014 um2, 1.60183e+06 um); the record step wrote run
  023's figures over them.
* the partition's hand-off views (``make THREADS=8 handoff-partition``)
  pass the model check at every corner and mode
  (``make THREADS=4 check-handoff-model HANDOFF_LEVELS=rtx_partition``,
  3 minutes), with the same largest differences as record 024: at most
  0.0032 ns optimistic (hold at ``scan_in[1]``, fast corner) and 0.1034 ns
  pessimistic (hold at ``il_data[14]``, slow corner, scan shift).
* the top's ECO stage opens the route stage's database at setup -1.817 ns
  and hold -0.140 ns (slow corner, functional mode), pads 102 clock groups
  and buffers 11 weak drivers; each session's figures equal run 025's
  (``build/rtx_top/eco*/summary.txt``, setup / hold on the extraction of
  each session's routed result)::

     pass          before              rerouted   after
     func slow     -1.817 / -0.140     3630       -1.119 / -0.012
     func fast     +3.333 / -0.079     1235       +3.332 / +0.004
     shift fast    +25.836 / +0.004    98         +25.836 / +0.004
     shift slow    +21.639 / -0.001    12         +21.639 / +0.067

Stage times
-----------

Wall time of each OpenROAD session, from the creation and last write of
its log. The two levels ran side by side (``-j2``), and from 03:42 the
partition's sign-off run (4 threads) and hand-off views ran beside the
top's routing::

   level       stage                 start   minutes
   partition   synthesis             02:40   about 2 (both levels side by side)
   partition   floorplan, grid       02:40   0.1
   partition   placement             02:40   1.5
   partition   clock tree            02:42   1.9
   partition   routing               02:44   18.0
   partition   ECO (two sessions)    03:02   20.9
   partition   final                 03:23   17.0
   partition   views (3 corners)     03:40   2.4
   top         floorplan, grid       02:42   0.3
   top         placement             02:43   25.2
   top         clock tree            03:08   12.3
   top         skew                  03:20   3.7
   top         hold (4 sessions)     03:24   4.7
   top         routing               03:28   114.4
   top         ECO, func slow        05:23   44.6
   top         ECO, func fast        06:07   29.9
   top         ECO, shift fast       06:37   25.2
   top         ECO, shift slow       07:03   25.8

The top's routing took 114 minutes here, against about 60 in run 022
(the ECO stage's figures on this routed layout equal run 025's on run 022's), and the ECO stage 126
minutes against run 025's 56. From 05:29 a scratch session of 4 threads
(below) ran beside the ECO stage, and before that the partition's sign-off
run and hand-off views beside the routing, so at most 12 of the 15 cores
were asked for; the same sessions ran about twice as long as on the
machine of runs 022 to 025. At these times a whole ``make signoff`` from
an empty build folder takes well over six hours on this machine.

``make`` now writes each OpenROAD session's wall time to
``build/stage_times.txt`` (commit ``7f56601``), so the next run's table
comes from the build itself.

Setup pass of the final stage, tried on the routed database
------------------------------------------------------------

Run 025's final stage read -0.076 ns after its antenna rounds, on paths
whose drivers were sized for shorter wires (record 025). The final stage
now extracts its layout in a child session after the antenna rounds, and
gives each driver stage of 0.2 ns or more on a path below +0.02 ns the
drive its extracted load needs (``flow/rtx_top/final.tcl``, "Setup after
the antenna rounds"). Its rules were first run on the partition's placed
database in a scratch session (parser, units, sizes), and then, as a
stress case, on this run's routed top database before the ECO stage
(scratch script from the same procedures, ``BUILD_DIR`` in a scratch
folder)::

   round 1: setup -1.817 ns before
   final: 183 paths below 0.02 ns, 1029 driver stages on them
   edits: 383 cells one size up or sized by load, 124 buffers beside
          weak drivers of 60 fF or more
   eco: 1192 instances added, resized, moved or connected otherwise
   detailed routing: 9668 -> 2606 -> 2415 -> 9 -> 0 violations

The antenna rounds after the edits found 78, 10 and 1 nets. The second
extraction, after those rounds, read::

   round 2: setup -0.827 ns before

so one round of the pass took the worst slack from -1.817 to -0.827 ns on
this layout, where the ECO stage's first session reaches -1.119 ns. The
trial was stopped in its second round of edits (at 08:24), so no figure
after that round exists. It shows the pass working on a routed top
database; its effect on the final stage's layout, whose misses are few and
small (run 025: 4 endpoints, -0.076 ns), is measured only when the final
stage runs.

Where the main run stood
------------------------

The main run went on from the ECO stage to the size-only stage (07:29 to
07:56), which repeated run 025's figures (setup at the slow corner -1.098
ns before, -0.046 on the resizer's estimate, 309 nets routed again, -0.235
ns on the extraction after). The polish stage had started at 07:56; the
trim, hold and final stages had not run when this record was written. The routed layout (``build/rtx_top/route/layout.png``) is in
``runs/026_top_route.png``.

Open after this run
-------------------

* The top's final stage with its setup pass, its whole sign-off run, and
  the flat timing, clock-tree, utilization, IR, strict antenna, scan and
  phase checks on its final layout.
* One ``make -j3 signoff`` from an empty build folder at one commit: by
  this run's stage times the top's layout alone takes about six hours when
  other work runs beside it.
