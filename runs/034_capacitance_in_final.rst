Run 034: outputs over their capacitance limit resized in the top's final stage
==============================================================================

Run 033 (``make -j3 signoff`` from an empty build folder, flow of
``fc29c63``) left the top's electrical check failing at the slow corner:
``place23246/X`` at 308.9 fF and ``place23261/X`` at 304.7 fF against
``sg13g2_buf_1``'s 0.3 pF. Commit ``aabf393`` makes each setup-fix round
of the top's final stage (``flow/rtx_top/final.tcl``) also read
``report_check_types -max_capacitance -violators`` on its extraction and
give each listed data cell its next size; a round runs while setup is
below the margin or an output stands over its limit, up to three rounds.

Run 034 is the build folder of run 033 brought to ``aabf393`` by
``make rtx_top-final`` (``THREADS=8``), started at 17:06. The steps of
``make signoff`` were then run one by one with ``SIGNOFF_BUILT=1`` on that
build; this is not one ``make signoff`` from an empty build folder.

What was rebuilt
----------------

The stamp of the partition's final stage did not match the committed
flow: run 033 had hashed its inputs at 10:32, and ``fc29c63``, committed
at 10:40, holds the files as they stand now. So the partition's final
stage and views and every top stage that reads the views (ECO to final)
were run again from the committed files. Stage times
(``build/stage_times.txt``)::

   partition final 1,625 s (run 033: 1,571)   views 22 / 25 / 26 s
   top ECO 4 sessions 2,330 s (2,113)         resize 627 (585)
   polish 858 (784)                           trim 587 (529)
   hold 2 sessions 1,253 (1,215)              final 6,117 (5,904)

The partition's final stage read the same figures as run 033's (setup
+3.898 ns, hold +0.104 ns on its extraction; 183 input-port diodes), and
so did each top stage up to the final stage's setup pass (trim: -0.057 to
-0.024 ns; hold, func fast: +0.044 ns after 37 delay cells; shift fast
+0.051 ns after 1).

The partition's sign-off run on the rebuilt layout
(``signoff run -j 4 signoff/rtx_partition.toml``, own output folder,
17:37 to 18:07, and the make's step ``signoff-partition`` after it)::

   PASS  record       19 of 19 items passed
   figures: ... setup_slack_ns=3.8981 hold_slack_ns=0.037654 timed_endpoints=21798 exceptions=6 excepted_endpoints=8 max_delays_ns=8.69
   SIGNOFF PASS rtx_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's final stage
---------------------

``build/rtx_top/final``, 19:19 to 20:55, 6,117 s::

   kit's rule, rounds 1 to 5               the same nets as run 033, then 0
   near rule before the setup pass         55 pins, 55 diodes
   setup pass                              round 1: setup -0.105 ns before, 2 outputs over the
                                           capacitance limit; 38 driver stages on the failing
                                           paths, 13 changed; 2 outputs resized:
                                             place23246/X sg13g2_buf_1 at 0.3089 pF against 0.3000 pF, now sg13g2_buf_2
                                             place23261/X sg13g2_buf_1 at 0.3047 pF against 0.3000 pF, now sg13g2_buf_2
                                           97 nets routed again (run 033: 92), kit's rule after it 0 nets
                                           round 2: setup +0.048 ns before, 0 outputs over the limit
   near rule after the setup pass          3 pins, 3 diodes; kit's rule after it 0 nets
   left at 90%                             0 pins
   final check_antennas                    0 nets; macro inputs with the macro's share: 0

The stage's own report on its extraction at the slow corner
(``metrics.txt``): setup +0.048 ns (clk_il), hold +0.056 ns; its
``electrical.rpt`` lists no pin over its capacitance limit (run 033: the
two above). It still lists pins over the Liberty fanout of 8, as run
033's did; sign-off's electrical check passed fanout there.

Layout: ``runs/034_top_final.png``.

The sign-off steps
------------------

Each step of ``make signoff`` (``SIGNOFF_STEPS`` in the Makefile), run
with ``SIGNOFF_BUILT=1`` on this build: the partition's at 4 threads beside
the top's stages (18:38 to 19:03), the top's sign-off run with
``SIGNOFF="signoff run -j 8 --record"`` (20:55 to 21:59), the strict
deck, utilization, the simulations and scan beside it, and the flat,
clock-tree, IR and gate-level phase checks once it had ended::

   PASS signoff-partition             SIGNOFF PASS rtx_partition: 30 passed (figures as above)
   PASS signoff-top                   SIGNOFF PASS rtx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS check-flat-timing (487 s)
   PASS check-clock-tree (243 s)
   PASS check-antenna-strict          0 markers on the top's GDS (build/checks/antenna_strict.rpt, 21:55)
   PASS check-utilization (18 s)
   PASS check-ir
   PASS scan-sim-final (250 s)
   PASS sim-fourstate (33 s)
   PASS sim-phase (1 s)
   PASS sim-phase-gates-final (315 s)

The top's sign-off run (``build/signoff/rtx_top``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 3851 s
   PASS  lvs          11 of 11 items passed
   PASS  ir, routing, antenna, power, levels, goals and every other check that ran
   figures: ... synth_cells=37731 die_area_um2=2.9148e+07 core_area_um2=2.8974e+07 cell_area_um2=1.1323e+06 wire_length_um=6.6373e+06 power_mw=181.5 period_ns=8.695 setup_slack_ns=0.047958 hold_slack_ns=0.027372 timed_endpoints=46413 exceptions=17 excepted_endpoints=318 max_delays_ns=58.695
   SIGNOFF PASS rtx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run recorded the top's figures in ``runs/signoff.csv``. Those that
moved since the last record: ``timed_endpoints`` 46,413 (recorded in run
020 as 42,769, before the scan shift constraints of run 030 timed the
registers behind the divider gates and before the RTL of ``1bbe8d8``;
runs 031 to 033 read 46,411 to 46,413), ``synth_cells`` 37,731 (37,607),
``cell_area_um2`` 1.1323e+06 (1.1216e+06), ``wire_length_um``
6.6373e+06 (6.7721e+06), ``power_mw`` 181.5 (180.8), ``die_area_um2``
2.9148e+07 (2.9144e+07) and ``core_area_um2``.

The own checks' figures:

- flat timing across both levels: func slow setup +0.048 ns, hold +0.056
  ns; func fast setup +3.391, hold +0.027; shift slow +17.704 / +0.117;
  shift fast +24.352 / +0.028; every result PASS;
- clock tree, slow: clk_il spread 0.424 ns, clk_port 0.418, clk_sym
  0.085, pclk 0.144, latest sink 5.497 ns; fast: clk_il 0.313, clk_port
  0.185, latest sink 2.509 ns; both PASS;
- IR: VDD 0.018% + 0.084% = 0.102%, VSS 0.024% + 0.063% = 0.087% over
  both levels, PASS;
- utilization 51.8% / 49.4%, PASS;
- divided-clock phase on the final netlists: 7 probes, 11 rst_n releases,
  4 presetn alone, 4 scan exits, every divided clock edge in phase.

What this run is not: one ``make signoff`` from an empty build folder at
one commit. The stages before the partition's final stage and the top's
ECO stage come from run 033's build (started from an empty folder with
the flow of ``fc29c63``, whose stage files are unchanged at ``aabf393``).
No release run (``--release``) of either level was made.
