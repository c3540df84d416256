Run 033: antenna repair by gate pin, from an empty build folder
================================================================

``make -j3 signoff`` at ``860959f`` from a clean checkout ended ``10
passed, 1 failed``: the kit's antenna deck without its diode credit
(``make check-antenna-strict``) found 8 markers on the top's GDS, and every
other step passed. Commit ``fc29c63`` changes the antenna repair of both
final stages (``flow/lib/antenna.tcl``):

- the near-rule pass finds gate pins, not nets: one ``check_antennas`` run
  with every metal layer's cumulative rule at 90% of 200 and every via
  layer from Via1 to TopVia2 given a cumulative rule of 90% of the deck's
  20 (Ant.d; the technology LEF gives the vias only a partial ratio, so
  without this ``check_antennas`` judges no via sum), the rules put back
  and read back at once. A pin is near the rule where one of its
  cumulative ratios is marked VIOLATED against the scaled rule itself, so
  that no diffusion has joined its wire at that layer (with a diffusion
  joined, the checker compares against the diffusion rule instead, of
  3,200 and more). Each such pin gets a diode beside its own instance,
  whether or not its net holds a diode elsewhere, up to two a pin, and the
  kit's rule is checked again after each pass;
- the partition's final stage runs that pass twice and reports what is
  left (``antenna_near_left.txt``);
- the partition's final stage puts a diode behind each signal and clock
  input port, in the core row nearest the pin, since the top's check sees
  no gate behind a partition input pin.

Run 033 is ``make -j3 signoff`` from an empty build folder (``THREADS=8``)
with the layout stages of ``fc29c63``, started at 10:32.

The checks before the run
-------------------------

A scratch session on the partition's routed database (before its ECO
stage) with the new file, ahead of the make's final stage:

- with the rules at 100% the near-rule reading listed 5 pins (3 on
  Metal4, 2 on Metal2), the same 5 nets as the plain ``check_antennas``;
  at 90% it listed 15 pins (11 Metal4, 2 Metal3, 2 Metal2);
- the via layers were judged: every Via1 to TopVia2 line of the report
  reads a required cumulative ratio of 18.00, and the cumulative via ratios
  seen were under 1 (0.16 a via on a flip-flop's data pin), so no pin came
  near the via rule;
- the rules read back at their values (200 for the metals, 0 for the vias)
  after each reading, and the plain check counted 5 nets before and after.

The partition
-------------

The final stage (``build/rtx_partition/final``, 1,571 s, run 032: 9.6
minutes)::

   input ports given a diode               183 (every input, clk_port, rst_port_n and scan pins included)
   macro inputs from 180 up                0
   kit's rule, rounds 1 to 3               9, 1, 1 nets; then 0
   near rule, first pass                   10 pins on 9 nets, 10 diodes (8 Metal4, 2 Metal3)
   kit's rule after it                     1 net, then 0
   near rule, second pass                  0 pins
   left at 90%                             0 pins
   final check_antennas                    0 nets

The kit's antenna deck without its diode credit on the partition's own GDS
(``flow/check/antenna_strict.py`` run by hand on
``build/rtx_partition/final/rtx_partition.gds``)::

   markers by rule
     all                           0
   RESULT PASS antenna_strict

The make's sign-off run of the partition (900 s) passed every check but
the record: ``excepted_endpoints`` read 8 against the recorded 6. The
diode behind ``rst_port_n`` is a load pin without fanout, so it ends a
path from that port, one more endpoint for the ``set_max_delay`` and the
``set_false_path -hold`` from it: a scratch OpenSTA session on the final
database lists ``u_reset_sync.stage1``, ``u_reset_sync.stage2``,
``_34879_/A1`` and ``antenna_port_177/A`` as the ends of the paths from
``rst_port_n``. ``signoff run --only exceptions,slack --record`` renewed
the record (commit ``aac0e4d``)::

   PASS  slack        42 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   figures: period_ns=17.39 setup_slack_ns=3.8981 hold_slack_ns=0.037654 exceptions=6 excepted_endpoints=8 max_delays_ns=8.69

(run 032: setup +3.9323 ns, hold +0.036969 ns). The stage's own report on
its extraction at the slow corner: setup +3.898 ns, hold +0.104 ns.

Layout: ``runs/033_partition_final.png``.

The top
-------

The top's stages up to its final stage are those of run 032; their inputs
differ from run 032's only through the partition's views, which the ECO
stage onward reads. Stage times (``build/stage_times.txt``, seconds)::

   placement 586   clock tree 491   skew 156   hold 4 sessions 185
   routing 1,725   ECO 4 sessions 2,113   size-only 585   polish 784
   trim 529        hold 2 sessions 1,215

On each stage's own extraction (``summary.txt``)::

   stage / pass                   before (setup / hold)   after
   ECO func slow                  -1.865 / -0.118         -0.623 / +0.005
   ECO func fast                  +3.484 / -0.060         +3.483 / +0.005
   ECO shift fast                 +25.563 / +0.005        +25.563 / +0.005
   ECO shift slow                 +20.891 / +0.123        +20.891 / +0.123
   size-only (setup, slow)        -0.626                  -0.280
   polish                         -0.280 / +0.084         -0.057 / +0.080
   trim (setup, slow)             -0.057                  -0.024
   hold, func fast                +3.472 / -0.007         +3.472 / +0.044 (37 delay cells)
   hold, shift fast               +25.594 / +0.048        +25.594 / +0.051 (1 delay cell)

The sign-off command's timing checks on the hold-fix database (``signoff
run -j 4 signoff/rtx_top.toml --only slack,constrained,clocks,sdc,exceptions
-D top_final=build/rtx_top/hold_fix``, beside the final stage)::

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.037867 ns (at least 0), u_interleaver.u_scheduler.granted_q[18]$_DFF_PN0_/Q to u_interleaver.u_port0.command_mask[7]$_SDFF_PN0_/D; 2 of 20425 endpoints miss, by 0.04246 ns in all
   PASS  constrained, clocks, exceptions, sdc
   figures: period_ns=8.695 setup_slack_ns=-0.037867 hold_slack_ns=0.043821 timed_endpoints=46413 exceptions=17 excepted_endpoints=318

(run 032's hold-fix database: -0.037431 ns at one endpoint, hold +0.046273
ns.) The final stage's setup pass after the antenna passes works on these
endpoints.

The top's final stage (``build/rtx_top/final``, 12:53 to 14:31, 5,904 s)::

   macro inputs from 180 up                5 diodes
   kit's rule, rounds 1 to 5               99, 12, 2, 1, 0 nets
   near rule before the setup pass         55 pins on 50 nets, 55 diodes
                                           (17 Metal4, 16 Metal3, 14 Metal5, 5 Metal2, 2 TopMetal1, 1 TopMetal2)
   kit's rule after it                     4 nets, then 0
   setup pass                              round 1 -0.105 ns before, 38 driver stages on the
                                           failing paths, 13 changed, 92 nets routed again;
                                           round 2 +0.048 ns before
   near rule after the setup pass          3 pins on 3 nets, 3 diodes (TopMetal1, Metal4, Metal4)
   kit's rule after it                     0 nets
   left at 90%                             0 pins
   final check_antennas                    0 nets; macro inputs with the macro's share: 0

The stage's own report on its extraction at the slow corner
(``metrics.txt``): setup +0.048 ns (clk_il), hold +0.056 ns.

Layout: ``runs/033_top_final.png``.

The make's sign-off steps
-------------------------

``make -j3 signoff`` ended ``8 passed, 3 failed`` at 15:36
(``build/signoff_steps/result``)::

   FAIL signoff-partition (900 s)       record: excepted_endpoints 8 against 6 (renewed since, see above)
   FAIL signoff-top (1856 s)            killed by the kernel's out-of-memory killer (see below)
   PASS check-flat-timing (454 s)
   PASS check-clock-tree (240 s)
   PASS check-antenna-strict (3379 s)
   PASS check-utilization (13 s)
   FAIL check-ir (0 s)                  the top's report.json was missing, since its run was killed
   PASS scan-sim-final (263 s)
   PASS sim-fourstate (22 s)
   PASS sim-phase (0 s)
   PASS sim-phase-gates-final (289 s)

The kit's antenna deck without its diode credit on the top's GDS, with the
partition's cell in its four places (``build/checks/antenna_strict.rpt``)::

   markers by rule (build/checks/antenna_strict/antenna.lyrdb)
     all                           0
   RESULT PASS antenna_strict

(``860959f``'s make: 8 markers.)

The top's sign-off run in the make was killed at 1,856 s (``make[1]:
*** [Makefile:474: signoff-top] Killed``; the kernel log names the
command's Python process at 14 GB resident). Beside it ran the strict deck
(6 GB), the flat and clock-tree checks, the phase simulation of the final
netlists and a second sign-off run of the partition (4 threads) started by
hand, which took the machine's 47 GB over. Before it was killed, every
check it had ended passed but one::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place23246/X 308.9 fF (at most 300), place23261/X 304.7 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 2 pins over; (the same two pins)
         note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        42 of 42 items passed
   PASS  lock, design, size, structure, equiv, crossings, grid, placement, bench,
         antenna, coverage, gatesim, macros, rtl, parasitics, corners, power,
         mutants, clocks, exceptions, constrained, sdc

Both pins are ``sg13g2_buf_1`` outputs of the top's placement buffering
that drive a partition input (``place23246`` drives ``net23245`` to
``u_partition0/ptm_data[27]``, a ``sg13g2_buf_2`` and the diode
``antenna_partition_119``; ``place23261`` drives ``net23260`` the same
way), and both nets held the same loads on the hold-fix database. The
partition's input pins now carry the diode behind each port and its wire
(``ptm_data[27]``: 14.5 fF in the final slow view, 12.1 fF in the
clock-tree stage's estimate), and the trim stage upsizes a buffer only
over the limit on its own extraction, before the final stage reroutes
around these nets. The ``860959f`` make passed this check. This is a miss
of run 033's layout: the top is not signed off.

The partition's second sign-off run, started by hand on the same layout
with the renewed record (``signoff run -j 4 signoff/rtx_partition.toml``,
its own output folder)::

   SIGNOFF PASS rtx_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks on the final layouts (figures of the make's steps):

- flat timing across both levels: func slow setup +0.048 ns, hold +0.056
  ns; func fast setup +3.392, hold +0.027; shift slow +17.704 / +0.117;
  shift fast +24.352 / +0.028; every result PASS;
- clock tree, slow: clk_il spread 0.424 ns, clk_port 0.418, clk_sym 0.085,
  pclk 0.144, latest sink 5.497 ns; pairs +0.282 / -0.308 / +0.325 /
  -0.339 ns; fast: clk_il 0.313, clk_port 0.185, latest sink 2.509 ns;
  both PASS;
- utilization: partition 51.8%, top 49.4%, channels 19.68, 20.16 and 20.16
  um, both PASS;
- scan shift on the final netlists: partition 4 chains, 1,250 shift
  cycles, top 17 chains, 1,811 shift cycles, 0 failed;
- divided-clock phase on the final netlists, slow and fast: 7 probes, 11
  rst_n releases, 4 presetn alone, 4 scan exits, every divided clock edge
  in phase.

The top's second sign-off run
-----------------------------

``signoff run -j 8 signoff/rtx_top.toml`` on the same layout, with its own
output folder, alone beside the strict deck's last minutes (15:11 to
16:12)::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place23246/X 308.9 fF (at most 300), place23261/X 304.7 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: (the same two pins)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 3648 s
   PASS  lvs          11 of 11 items passed
   PASS  ir, routing, power, antenna, and every other check that ran
   FAIL  record       17 of 19 items passed
         fail exceptions: 17, recorded as 16 (within 0.02)
         fail timed_endpoints: 46413, recorded as 42769 (within 855)
   figures: ... synth_cells=37731 ... cell_area_um2=1.1323e+06 wire_length_um=6.6373e+06 power_mw=181.5 period_ns=8.695 setup_slack_ns=0.047958 hold_slack_ns=0.027372 timed_endpoints=46413 exceptions=17 excepted_endpoints=318
   SIGNOFF FAIL rtx_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

The top's recorded figures for these two date from run 020 (commit
``b6c02f8``), before the corrected scan shift constraints of run 030 timed
the registers behind the divider gates and before the RTL of ``1bbe8d8``;
run 031's and 032's hold-fix databases already timed 46,411 and 46,413
endpoints. ``signoff run --only exceptions,slack --record`` on this layout
renewed the exceptions (17) and the slack figures; it does not write
``timed_endpoints``, which still reads run 020's 42,769, so the top's
record check still fails on it until a run of the check that writes it
records it.

The IR check, run by hand on this run's report and the partition's
(``flow/check/ir_drop.py``): VDD and VSS within the limit added over both
levels (VDD 0.018% + 0.084% = 0.102%, VSS 0.024% + 0.063% = 0.087%,
limit 3% per rail), ``RESULT PASS ir``.
