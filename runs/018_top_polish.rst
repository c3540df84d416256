Run 018: two repair stages after the size-only stage, and a final layout
========================================================================

Two new stages run between run 016's size-only stage (``resize``) and the
final stage, on the same build folder (commits ``b20b080`` and ``ef349ff``);
the final stage then opens the last of them.

Polish stage
------------

``flow/rtx_top/polish.tcl`` repairs slew and load at margins of 30% and 20%
on the routed layout's extraction (scaled as sign-off scales it), buffers
beside its driver each net still over the slew limit, gives each clock leaf
driver whose flops' clock pins read over 0.18 ns at the slow corner a copy
of itself on the same input net (the leaf's sinks split in two halves by
location; the nets that lose sinks are left out of the SPEF read
afterwards, since their old routed network would otherwise be read onto
the half that stays), then sizes for setup and repairs hold. From
``build/rtx_top/polish/summary.txt`` and its log::

   before: setup -0.181 ns, hold -0.225 ns
   polish: clock leaf clkbuf_leaf_30_clk_port_regs (sg13g2_buf_8) split, 4 + 4 sinks
   polish: clock leaf clkbuf_leaf_2_clk_port_regs (sg13g2_buf_8) split, 4 + 4 sinks
   polish: clock leaf clkbuf_leaf_0_clk_port_regs (sg13g2_buf_4) split, 3 + 4 sinks
   polish: clock leaf clkbuf_5_5_0_clk_il_root_regs (sg13g2_buf_16) split, 3 + 3 sinks
   polish: clock leaf clkbuf_5_2__f_u_interleaver.u_scheduler.gen_row[0].row_clk (sg13g2_buf_16) split, 3 + 3 sinks
   [INFO RSZ-0034] Found 142 slew violations.
   [INFO RSZ-0036] Found 62 capacitance violations.
   [INFO RSZ-0039] Resized 38 instances.
   [INFO RSZ-0038] Inserted 111 buffers in 158 nets.
   polish: _23320_ buffered beside _42585_/Y
   nets buffered after repair_design: 1
   repaired: setup 0.107 ns, hold -0.106 ns
   eco: 559 instances added, resized or moved
   nets routed again: 1160
   [INFO DRT-0199]   Number of violations = 7215. ... 1167 ... 1052 ... 0
   after: setup -0.267 ns, hold -0.226 ns

The flow's slew and load reports were clean after it (one load miss,
``place22691/X`` 0.33 pF), but setup fell from +0.107 ns before routing to
-0.267 ns after it on 5 endpoints: the rerouted nets carry
``sg13g2_nand4_1`` stages of 1.5 to 1.7 ns on the path
``u_interleaver.u_scheduler.granted_q[38]`` to
``u_interleaver.u_port0.command_data[7]``. Placement estimates for the
changed nets were again too hopeful, as in the ECO stage of run 016.

A first trial of the stage (stopped before routing) had read the old SPEF
back over every net that ``repair_design`` had changed; the whole routed
wire then stood on the first segment (2.175 ns on ``_51012_``) and setup
read -0.245 ns. The stage now reads the SPEF only before the repairs, and
again after the clock split with the split nets left out.

Trim stage
----------

``flow/rtx_top/trim.tcl`` does what the size-only stage does, on the
polish stage's routed layout, and upsizes each buffer over its load limit::

   before: setup -0.267 ns, hold -0.226 ns
   trim: place22691/X sg13g2_buf_1 -> sg13g2_buf_2
   buffers upsized for their load: 1
   sized: setup 0.075 ns, hold -0.226 ns
   eco: 8 instances added, resized or moved
   nets routed again: 25
   after: setup -0.102 ns, hold -0.226 ns

One endpoint is left in the flow's report (the same path, -0.102 ns). The
hold figures are the flow's with both corners loaded (the worst is a
partition's ``scan_in`` pin, which sign-off passes; see run 016).

Final stage
-----------

The final stage ran with five antenna rounds (commit ``7e9a222``): 154 nets
over the rule after the polish stage's routing, 249 diodes, then 3 nets, 1,
1, 1, 1: the same clock leaf net as in run 017
(``clknet_3_0__leaf_u_interleaver.u_port3.command_clk``, ratio 204 against
200 on Metal2) stayed through rounds 3 to 5, each of which inserted one
diode and routed the design again (about 15 to 20 minutes a round). Fill
(3,864,764 filler instances), database, DEF, netlists, stream and the
stage's extracted report (slow corner, one corner loaded: setup -0.105 ns,
hold +0.150 ns) were all written.

The final stage's script was edited while the stage ran (the antenna rounds' early stop and larger filler cells, committed after it). The
OpenROAD session reads its script as it goes, not at the start: after the
last command of the old script it went on from the same place in the new
file, stopped there with ``can't read "dir"``, and make deleted the
stage's database as the output of a failed recipe. The DEF, GDS and
netlists of the stage were complete. For the checks below,
``build/rtx_top/final018`` holds that stage's folder with its database
read back from its DEF (``read_def``, ``write_db``; 3,921,006 instances).
Nothing of run 018 is signed off, and the next ``make top`` builds the
final stage again.

.. image:: 018_top_final.png

Sign-off's checks on the final layout
-------------------------------------

``signoff run -j 4 signoff/rtx_top.toml --only
gatesim,antenna,slack,electrical,clocks -D top_final=build/rtx_top/final018
--out build/signoff_final018`` (no sign-off: a run of some checks)::

   OPEN  antenna      0 of 1 items passed, 444 s
         fail nets: 1 nets break an antenna rule:
         clknet_3_0__leaf_u_interleaver.u_port3.command_clk on Metal2 at
         u_interleaver.u_port3.command_data[7]$_DFF_P_/CLK (ratio 204.31, at most 200.00)
   FAIL  gatesim      16 of 17 items passed, 479 s
         fail pending/*: nothing fails under the pending row rtx_top:gatesim: remove the row
   OPEN  electrical   11 of 19 items passed, 1963 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst antenna_partition_781/A
         2.727 ns (at most 2.507)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst
         clkbuf_2_0_0_u_interleaver.u_scheduler.gen_row[0].row_clk/X 9 (at most 8)
         (fanout the same at every corner, slew the same in shift mode)
   FAIL  slack        42 of 43 items passed, 1964 s
         fail pending/*: nothing fails under the pending row rtx_top:slack: remove the row
   FAIL  clocks       22 of 23 items passed, 2432 s
         fail pending/*: nothing fails under the pending row rtx_top:clocks: remove the row
   figures: period_ns=8.695 setup_slack_ns=0.006989 hold_slack_ns=0.054343

The FAIL lines say only that the pending list still named a miss that is
gone: every run of the gate-level bench passed (with the bench of commit
``ef349ff``), setup and hold were met at every corner and mode (+0.007 and
+0.054 ns), and clock slew and port skew passed; the rows were taken out of
``signoff/pending``. What is left of these checks: the antenna net of run
017, one slew pin at an antenna cell on a partition input, and a fanout of
9 on the parent of a leaf driver that the polish stage copied (its split
does not look at the parent's fanout yet).

Across the stages, setup at sign-off went -1.193 ns (ECO) -> -0.080 ns
(size-only, run 016) -> -0.069 ns (run 017's final layout) -> +0.007 ns
(run 018's final layout), and slew misses 10 -> 10 -> 1.

Run 019
-------

``make THREADS=8 top`` then started the final stage again on the trim
stage's database, with larger filler cells and the antenna rounds' early
stop; it was still running when this record was written.
