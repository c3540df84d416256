Run 016: both levels rebuilt from synthesis, the top with a new ECO stage
=========================================================================

The build folder of runs 014 and 015 was gone at the start of this session,
so both levels were rebuilt from an empty ``build/`` with ``make -j2
THREADS=8 partition views top``. The partition's flow had not changed since
run 015; the top's flow had four changes (commit ``0a00e91``):

- the run-flag synchronizer (``u_clock_reset.u_run_sync.stage1`` and
  ``stage2``) is kept off the scan chains with the divider counter, for
  run 014's gate-level ``test=reset`` failure after a scan exit;
- the outline is sized at 49% instead of 50% (run 014 measured 50.3%);
- a new ECO stage of its own (``flow/rtx_top/eco.tcl``, below);
- three rounds of antenna repair after routing instead of one.

Partition
---------

The partition rebuilt in about 70 minutes to its views. Its whole sign-off run,
``signoff run -j 6 signoff/rtx_partition.toml --record``, ended::

   SIGNOFF PASS rtx_partition: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record
   figures: ... setup_slack_ns=4.1469 hold_slack_ns=0.04769
   timed_endpoints=21797 ... cell_area_um2=5.4201e+05

The same figures as run 015: ``runs/signoff.csv`` was rewritten unchanged.

Top: placement to routing
-------------------------

=====================  ======================================================
Stage                  Result (slow corner; estimates before routing)
=====================  ======================================================
synthesis              37,605 logic cells, 9,075 flops, 437 clock gates
floorplan              core 7610.88 x 3806.46 um (run 011: 7535 x 3769 um)
place                  setup -0.051 ns (``u_registers.reg_rdata[2]``),
                       utilization 48.6%; 17 chains, longest 1715 flops;
                       8983 clk_il and 88 pclk flops on chains, the divider
                       counter and run flag (4 flops) off them
cts                    setup -0.457 ns, TNS -27.251 ns, hold -1.257 ns
hold, fast corner      1937 endpoints, 2644 buffers; hold +0.052 ns
hold, slow corner      3 endpoints, 3 buffers; setup **-1.564 ns, TNS
                       -134.679 ns**
global route           no overflow (Metal2 9.83%, Metal3 14.23%); setup
                       repair -2.157 ns -> +0.054 ns (601 endpoints);
                       hold -0.410 ns; utilization 49.3%
detailed route         25,456 -> 0 violations in 85 minutes; 46 nets over
                       the antenna rule after it
=====================  ======================================================

The fast corner's hold pass, with only that corner loaded, put delay cells
on paths that are long at the slow corner: the worst slow path after it
(``u_ingress2.head_q[8]`` to ``u_interleaver.u_addr_gen.gen_line[8].write_q[2]``)
carries four ``sg13g2_dlygate4sd3_1``, 2.9 ns in all. Setup repair on
global-route estimates mended it.

Latency at the hold stage, placement estimates, slow corner (a scratch
timing session, not a check): clk_il sinks from 1.77 ns (the divider
counter and run flag at the trunk's end) and 3.68 ns (the SRAM clocks) to
5.37 ns (``u_apb`` request synchronizer), the middle 90% within 4.32 to
4.83 ns; the four partitions' clk_port pins at 3.74, 3.96, 4.40 and 4.55 ns;
the top's clk_port registers 4.99 to 5.88 ns.

.. image:: 016_top_eco.png

ECO stage
---------

The stage's first run stopped after upsizing five leaf buffers::

   eco: clock driver clkbuf_5_20_0_clk_il_root (sg13g2_buf_16) drives 0.280 ns, not a buffer to upsize
   Error: eco.tcl, 334 invalid command name "NULL"

A clock driver's name with brackets is escaped in the timer and not in the
database, so ``findInst`` found nothing. The driver is now taken through
``sta::sta_to_db_inst`` (commit ``805fb44``). The second run, from
``build/rtx_top/eco/summary.txt`` and its log::

   before: setup -1.773 ns, hold -0.742 ns
   flops taken off their chains: 0
   clock drivers upsized: 5
   eco: 18 buffers delay 29 clock pins on 6 leaf nets
   [INFO RSZ-0034] Found 96 slew violations.
   [INFO RSZ-0036] Found 70 capacitance violations.
   [INFO RSZ-0038] Inserted 170 buffers in 137 nets.
   setup: 167 endpoints, -1.401 ns -> -0.656 ns (67 resized, 8 buffers)
   hold: 681 endpoints, -0.742 ns -> -0.196 ns (82 buffers; u_partition2/scan_in[1])
   repaired: setup -0.655 ns, hold -0.196 ns
   eco: 3422 instances added, resized or moved
   nets routed again: 5915
   [INFO DRT-0199]   Number of violations = 2934. ... 2660 ... 11 ... 0
   after: setup -1.280 ns, hold -0.228 ns

"before" and "after" are the routed layout extracted and scaled as
sign-off scales it (slow 1.12, fast 0.88). The repaired figure rests on
placement estimates for the nets that the repairs changed, and was 0.63 ns
too hopeful: after routing, the worst path holds single stages of 2.18 ns
(``_51012_``, ``sg13g2_nand3_1``), 1.44 ns (``sg13g2_nor2b_1``) and 0.94 ns
(``sg13g2_inv_2``) in the register read multiplexer::

   u_registers.read_field_q[0]$_DFF_PN0_/CLK   3.495
   ...
   2.177   11.994 v _51012_/Y (sg13g2_nand3_1)
   0.687   12.681 v place19989/X (sg13g2_buf_16)
   ...
   u_registers.reg_rdata[2]$_DFF_PN0_/D        13.192
   -1.280   slack (VIOLATED)

Sign-off on the ECO database
----------------------------

While the final stage ran, the ECO stage's database was judged by the
timing checks alone, ``signoff run -j 6 signoff/rtx_top.toml --only
slack,electrical,clocks --out build/signoff_eco016 -D
top_final=build/rtx_top/eco`` (no fill, no last antenna diodes; no
sign-off)::

   OPEN  electrical   15 of 19 items passed
         slew/func/slow_1p08V_125C: 10 pins over; worst
         antenna_partition_827/A 3.088 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 2 pins over; worst
         place23807/X 308.1 fF (at most 300)
   OPEN  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -1.193 ns (at least 0),
         u_registers.read_field_q[0]$_DFF_PN0_/Q to
         u_registers.reg_rdata[2]$_DFF_PN0_/D; 6 of 20421 endpoints miss,
         by 1.831 ns in all
   OPEN  clocks       20 of 22 items passed
         slew/func/typ_1p20V_25C: 239.61 ps (at most 150),
         u_interleaver.u_scheduler.gen_row[0].offset_q[16]$_DFF_P_/CLK;
         2 of 9075 pins over

Against run 014's sign-off: setup endpoints missing 101 -> 6 (-2.114 ns ->
-1.193 ns), slew misses 278 -> 10, load misses 95 -> 2, clock slew misses
26 -> 2; hold passes at every corner and mode, as before; the shift mode's
port skew, which failed in run 014 at the run flag, passes with the run
flag listed under ``[[timing.offset]]``.

Size-only trial on the ECO database
-----------------------------------

A scratch session (not a flow stage) read the ECO stage's database with its
scaled SPEF at both corners, started an incremental global route and ran
``repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"``::

   [INFO RSZ-0094] Found 34 endpoints with setup violations.
       0* |  0 |  0 | 0 | 0 |  0 | +0.0% | -1.280 | -53.9 | -3.5 | 34 | u_registers.reg_rdata\[2\]$_DFF_PN0_/D
    final |  0 | 53 | 0 | 0 | 24 | +0.0% | -0.193 | -46.2 | -0.2 |  1 | u_registers.reg_rdata\[2\]$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 53 instances: 53 up, 0 up match, 0 down, 0 VT

Without the incremental global route, the same call stopped with a
segmentation fault in ``grt::GlobalRouter::addDirtyNet`` (from
``dbInst::swapMaster``). The trial was not placed, routed or extracted
again, so its -0.193 ns is an estimate on the old wires. It is the next
step: a second ECO stage of sizing and pin swaps only on the routed
layout's extraction, then incremental routing and extraction, before the
final stage.

Size-only stage
---------------

``flow/rtx_top/resize.tcl`` then ran through ``make rtx_top-resize`` on the
ECO database (``build/rtx_top/resize/summary.txt``; slow and fast SPEF
scaled as sign-off scales them)::

   before: setup -1.280 ns, hold -0.226 ns
   [INFO RSZ-0051] Resized 53 instances: 53 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 24 instances.
   sized: setup -0.193 ns, hold -0.226 ns
   eco: 80 instances added, resized or moved
   nets routed again: 155
   [INFO DRT-0199]   Number of violations = 1732. ... 894 ... 878 ... 4 ... 1 ... 1 ... 0
   after: setup -0.181 ns, hold -0.225 ns

The estimate before routing held within 0.012 ns once routed and
extracted. Three endpoints still miss in the flow's report::

   u_interleaver.u_scheduler.granted_q[38] -> u_port0.command_data[7]   -0.181
   u_registers.read_field_q[1]             -> reg_rdata[2]              -0.172
   u_interleaver.u_scheduler.granted_q[46] -> u_port0.command_data[0]   -0.064

The hold figure is the flow's, with both corners loaded, where the divided
clocks take the slow corner's latency to their dividers (the worst is a
partition's ``scan_in`` pin); sign-off times each corner alone. 138 nets
break the antenna rule before the final stage's repair rounds.

.. image:: 016_top_resize.png

Sign-off's timing checks on the size-only stage's database, ``signoff run
-j 12 signoff/rtx_top.toml --only slack,electrical,clocks --out
build/signoff_resize016 -D top_final=build/rtx_top/resize`` (no fill, no
last antenna diodes; no sign-off)::

   OPEN  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.080464 ns (at least 0),
         u_registers.read_field_q[1]$_DFF_PN0_/Q to
         u_registers.reg_rdata[2]$_DFF_PN0_/D; 2 of 20421 endpoints miss,
         by 0.147 ns in all
   OPEN  electrical   15 of 19 items passed
         slew: 10 pins over; worst antenna_partition_827/A 3.073 ns (at most 2.507)
         capacitance: 2 pins over; worst place23807/X 308.1 fF (at most 300)
   OPEN  clocks       20 of 22 items passed
         slew/typ_1p20V_25C: 239.61 ps (at most 150), 2 of 9075 pins over
   figures: period_ns=8.695 setup_slack_ns=-0.080464 hold_slack_ns=0.02241

Setup across the two stages: -1.193 ns on 6 endpoints (ECO database) to
-0.080 ns on 2 (size-only database), at sign-off; hold +0.021 and +0.022 ns.

Final stage and sign-off
------------------------

The final stage had started on the ECO database (138 nets over the antenna
rule after the ECO's routing; its first repair round's detailed route went
from 3436 to 953 violations) and was stopped in that round once the
size-only stage was written, since the final stage now opens that stage's
database. No whole top sign-off run, no gate-level simulation of the new
chains and none of the own checks of ``make signoff`` ran on run 016's top.
