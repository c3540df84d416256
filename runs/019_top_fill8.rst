Run 019: the final stage with larger filler cells, and a whole sign-off run cut short
====================================================================================

Run 019 is the final stage of commit ``ab89804`` on run 018's trim database
(``make THREADS=8 top``, which redid the final stage only), and a whole
sign-off run of its layout that did not end.

Final stage
-----------

The stage fills with ``sg13g2_fill_8``, ``sg13g2_fill_4``, ``sg13g2_fill_2``
and ``sg13g2_fill_1``, the largest first, and stops its antenna rounds when a
round leaves the same nets as the one before. From its log::

   [INFO ANT-0002] Found 154 net violations.   [INFO GRT-0015] Inserted 249 diodes.
   [INFO ANT-0002] Found 3 net violations.     [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 1 net violations.     [INFO GRT-0015] Inserted 1 diodes.
   antenna round 4: the same 1 nets as round 3, no further round
   [INFO DPL-0001] Placed 996845 filler instances.
   instances 1053085 (run 017: 3,921,828)

The net left is the clock leaf net of runs 017 and 018
(``clknet_3_0__leaf_u_interleaver.u_port3.command_clk``). The stage's own
extracted report (slow corner, one corner loaded) read setup -0.105 ns and
hold +0.150 ns, as run 018's did. The stage took 74 minutes (run 018's, with
five rounds: about 100).

.. image:: 019_top_final.png

Whole sign-off run (cut short)
------------------------------

``signoff run -j 6 signoff/rtx_top.toml -D top_final=build/rtx_top/final019
--record`` (the layout copied aside first). Verdicts printed::

   PASS lock, size, design, structure, placement, equiv, crossings, bench,
        coverage, grid, gatesim (16 of 16), power, rtl, parasitics, slack
        (42 of 42), macros, corners, exceptions, clocks (22 of 22), sdc,
        constrained, ir (2 of 2)
   OPEN antenna     1 net: the clock leaf net above, Metal2, ratio 204.31 against 200
   OPEN electrical  slew antenna_partition_781/A 2.727 ns against 2.507 (slow,
                    both modes); fanout 9 against 8 at
                    clkbuf_2_0_0_u_interleaver.u_scheduler.gen_row[0].row_clk/X

The kit's DRC decks all ended this time: the back-end table ``main`` in
1177 s, the front-end tables three minutes after it, and the well tables
``nwell nbulay`` in 2627 s (run 017's, over 3.87 million ``sg13g2_fill_2``
cells, had not ended after three hours). The sign-off command itself did
not end: the machine's out-of-memory killer stopped it (14.4 GB resident)
about 58 minutes into the run, while run 020's final stage, the strict
antenna check and the flat checks ran beside it, so drc, lvs, routing,
levels and mutants printed no verdict and no report was written. The deck
logs were overwritten by run 020's whole run before their markers were
read. Run 020 (the next layout) was judged whole instead, with nothing
heavy running beside it.

The own checks on run 019's layout and sign-off files
-----------------------------------------------------

``make check-flat-timing THREADS=2 CHECKS=build/checks019`` (both levels'
sign-off netlists and SPEF, one corner a session)::

   slow: clk_il -> clk_il setup -0.105 at u_interleaver.u_port0.command_data[7]$_DFF_P_/D
   slow: worst slack -0.105 setup, 0.043 hold            RESULT FAIL timing slow, 2 failures
   fast: clk_port -> clk_port hold -0.062 at ptm_ready[8]
   fast: worst slack 3.287 setup, -0.062 hold            RESULT FAIL timing fast, 2 failures

``make check-clock-tree THREADS=2 CHECKS=build/checks019``::

   slow: clk_il spread 2.942, clk_port 1.239, clk_sym 0.444, pclk 0.567 (limit 0.6)
         clk_il -> clk_port -1.373, clk_port -> clk_il 0.908 (limit 0.6)
         worst sink 4.782 ns (limit 6.0)
   fast: clk_il spread 1.328, clk_port 0.606; clk_il -> clk_port -0.687
   RESULT FAIL clocks slow, 4 failures; RESULT FAIL clocks fast, 3 failures

``make check-utilization THREADS=2 CHECKS=build/checks019``: RESULT PASS for
both levels; channels 19.68, 20.16 and 20.16 um.

``make scan-sim STAGE=final`` (run 019's final netlists): 17 top chains,
1811 shift cycles, 0 failed; SCAN SIM PASS.

``make check-antenna-strict ANTENNA_GDS=build/rtx_top/final019/rtx_top.gds
CHECKS=build/checks019`` (the kit's antenna deck without its diode credit;
65 minutes)::

   Ant.b_Metal2 4, Ant.b_Metal3 8, Ant.b_Metal4 12, Ant.b_Metal5 12,
   Ant.b_TopMetal1 12, Ant.b_TopMetal2 12; all 60
   RESULT FAIL antenna_strict

The markers stand at six gate locations, among them the clock net above
(x 4642.9, y 1051.5 um) and the gates that run 017's markers found near
x 484 and x 2891 um.

What it decided
---------------

The larger filler cells brought the well deck from over three hours to 44
minutes, so a whole top run can end. The antenna net and the electrical
misses were run 018's, as expected of the same trim database; their fixes
(commits ``bbbd25e``, ``cb6796f``, ``8326cad``) are run 020.
