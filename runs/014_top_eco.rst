Run 014: top rebuilt from its hold stage, with an ECO stage
===========================================================

The top of run 011 was rebuilt from its clock-tree database with the flow
of commit ``d704b75``: hold repaired at the fast corner and then at the
slow corner, each alone; ties merged at route; net names kept apart from
instance names; an ECO stage on extracted parasitics that reads the routed
partition's views (run 015's), repairs setup, load and hold and routes what
changed; the final report reads its SPEF back.

Hold stage
----------

=====================  ==============================  =====================
Pass                   Endpoints found / buffers       After (estimates)
=====================  ==============================  =====================
fast corner            1825 / 2653                     hold +0.058 ns
slow corner            1 / 1                           hold +0.061 ns,
                                                       setup -0.634 ns
=====================  ==============================  =====================

The slow pass on placement estimates found one endpoint only.

Route stage
-----------

::

   sg13g2_tiehi: 5951 ties merged into 1481
   sg13g2_tielo: 1140 ties merged into 176
   clock nets split: 10
   input ports buffered: 0
   nets renamed apart from instances: 15
   partition antenna cells: 904

Two ties that drive top-level ports were kept as they were. The first two
attempts of this stage stopped: global routing with ``[CRITICAL ORD-2008]
unknown master term type``, then ``write_sdc`` with a segmentation fault
while naming an output delay's pin. The tie merge had removed each merged
tie's net, and with it the ports that a tie drove; ties on a port's net are
now left alone.

Global routing had no overflow (Metal2 9.8%, Metal3 14.4% used). At global
route, on estimates at the slow corner: setup +0.017 ns, hold -0.944 ns on
clk_il (the divider's run flag, clocked at the trunk's end, into the staging
registers), 1,092,182 um2 of cells, 50.3% utilization. Antenna repair at
global route went from 458 violations to 77 (518 jumpers, 225 diodes).
Detailed routing went from 27,436 violations to 0 in 45 minutes; 48 nets
broke the antenna rule after it.

.. image:: 014_top_route.png

ECO stage
---------

The routed top was extracted in a child session and read back at both
corners, with the routed partition's views (run 015). A first pass that
repaired hold only was stopped during its detailed routing: it had shown
setup at -0.798 ns and repaired hold from -1.120 ns to -0.090 ns without
meeting its margin. The stage now repairs setup first at the top (commit
``d704b75``)::

   before: setup -0.798 ns, hold -1.120 ns
   [INFO RSZ-0034] Found 83 slew violations.
   [INFO RSZ-0035] Found 9 fanout violations.
   [INFO RSZ-0036] Found 21 capacitance violations.
   [INFO RSZ-0038] Inserted 147 buffers in 105 nets.
   setup: 67 endpoints, -0.799 ns -> +0.051 ns (52 cells resized, pins
          swapped on 23, no buffer; RSZ-0075 makeBufferedNet failed)
   [INFO RSZ-0046] Found 488 endpoints with hold violations.
   hold: -1.120 ns -> -0.090 ns (u_partition3/scan_in[2]), 700 buffers
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 2179 instances added, resized or moved
   nets routed again: 3740
   after: setup -1.173 ns, hold -0.009 ns

The incremental detailed route took 31 minutes (2587 violations after its
first pass, then 0).

The repairs are judged on extracted parasitics for the nets that existed,
and on wire-load models for the nets they create (``EST-0027 no estimated
parasitics. Using wire load models``). Once routed, the worst path after the
stage runs through three ``sg13g2_buf_1`` that repair_design put in for a
fanout violation in the register read multiplexer, and each drives a long
wire::

   place21783/X (sg13g2_buf_4)     0.165
   fanout37612/X (sg13g2_buf_1)    1.527
   fanout37611/X (sg13g2_buf_1)    1.314
   fanout37610/X (sg13g2_buf_1)    0.557
   ...
   u_registers.reg_rdata[5]$_DFF_PN0_/D    -1.173 slack (VIOLATED)

The launching register's clock arrives 3.427 ns after the edge and the
capturing one's 3.063 ns: 0.36 ns of the miss is skew within clk_il. The
next round must judge the new nets on global-route estimates, or size
without buffering, and the tree's skew between the register file and its
read-data registers needs its own look.

Final stage
-----------

149 nets broke the antenna rule after the ECO's routing; one round of
repair and routing left 2, among them ``net373`` (ratio 272 on Metal2 at
``u_demux.ready_seen_q[8]$_DFF_PN0_/D``), which also stood after run 011.
The final report, with its SPEF read back, at the slow corner:

============  ==========  ==========
Clock         Setup WNS   Hold
============  ==========  ==========
clk_il        -1.507 ns   +0.075 ns
clk_port      -0.261 ns   +0.286 ns
clk_sym       +0.646 ns   +0.226 ns
pclk          +6.845 ns   +0.410 ns
============  ==========  ==========

TNS -8.947 ns.

.. image:: 014_top_final.png

Sign-off
--------

``signoff run -j 12 signoff/rtx_top.toml --record``, whole, both modes,
three corners, the partition timed by run 015's views::

   PASS  lock, size, design, bench, equiv, coverage, rtl, placement,
         mutants, crossings, parasitics, corners
   FAIL  structure    4 of 6 items passed
         constant_output: 2 constant outputs not listed under [[allow]]
         what = "constant_output": apb_rdata[29], apb_rdata[31]
         unread_input: 5 unread inputs not listed under [[allow]]
         what = "unread_input": apb_enable, apb_wdata[28], apb_wdata[29],
         apb_wdata[30], apb_wdata[31]
   FAIL  gatesim      15 of 16 items passed
         final/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL:
         7 errors, after: ERROR 185383.300 ns: apb_ready outside an access
   FAIL  antenna      0 of 1 items passed
         net373 on Metal2 at u_demux.ready_seen_q[8]$_DFF_PN0_/D (ratio
         272.01, at most 200.00), clknet_3_7_1_clk_port_regs on Metal3 at
         clkbuf_leaf_25_clk_port_regs/A (ratio 937.55, at most 200.00)
   FAIL  electrical   9 of 19 items passed
         slew/func/slow_1p08V_125C: 278 pins over; worst
         antenna_partition_821/A 4.085 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 95 pins over; worst
         wire37695/X 602.5 fF (at most 300)
   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -2.114 ns (at least 0),
         u_registers.read_field_q[2]$_DFF_PN0_/Q to
         u_registers.reg_rdata[5]$_DFF_PN0_/D; 101 of 20423 endpoints miss,
         by 34.45 ns in all

The run did not finish: ir, drc, lvs, routing and macros had no verdict
when the session ended, the kit's main DRC deck having run for over two
hours on one core. No figures were written to ``runs/signoff.csv`` for the
top.

``wire37695`` and its neighbours are ``sg13g2_buf_1`` that the ECO stage's
repair_design created; the stage's own report counted 99 slew and load
misses before it and 292 after. Sign-off's slow corner scales the nominal
extraction's capacitance by 1.12 (its note: "IHP_rcx_patterns.rules is
nominal only: max and min RC are its capacitance times 1.12 and 0.88"); the
flow's does not, which is most of the gap between the final report's
-1.507 ns and sign-off's -2.114 ns.

The gate-level ``test=reset`` errors fall around a scan exit of the bench
(``CLOCKS first common edge 1 clk_il edges after scan exit`` precedes the
lane-clock error); the RTL run of the same test passes. Not diagnosed in
this run.

Own checks on the final layouts
-------------------------------

``make check-flat-timing`` (both final netlists and sign-off's SPEF, one
corner a session), slow corner::

   Launch     Capture        Setup      Hold
   clk_il     clk_il        -2.239     0.107
   clk_il     clk_port      -0.598     1.721
   clk_il     clk_sym        0.524     1.859
   clk_port   clk_il         2.907     0.808
   clk_port   clk_port       3.780     0.082
   clk_sym    clk_il         3.457     0.708
   clk_sym    clk_sym       12.468     0.222
   pclk       pclk          10.053     0.414
   FAIL setup clk_il -> clk_il -2.239 at u_registers.reg_rdata[5]$_DFF_PN0_/D
   FAIL setup clk_il -> clk_port -0.598 at
        u_partition0/u_line_fifo.g_entry[7].value[58]$_DFF_P_/SCD

and at the fast corner ``FAIL hold clk_port -> clk_port -0.033 at
ptm_ready[12]``, setup +2.718 ns. The first run of the check counted the
1782 unconnected outputs of the trees' dummy loads (``clkload*``) as loaded
drivers without parasitics; the check now leaves out an output with no net,
and both corners read 0 unannotated drivers.

``make check-clock-tree``, slow corner::

   Clock        Sinks   Latest   Spread    Limit
   clk_il        8414    3.870    2.658    0.600
   clk_port     18850    4.803    1.226    0.600
   clk_sym        191    3.085    0.218    0.600
   pclk            88    1.108    0.544    0.600
   clk_il  -> clk_port skew -1.241 ns (u_registers.g_line[6].r_q[3] ->
              u_partition1/r_q[13])
   clk_port -> clk_il  skew  0.773 ns (u_ingress1.data_q[7] ->
              u_ingress1.g_entry[25].entry_q[7])
   clk_il  <-> clk_sym within 0.542 ns

Insertion delay is 4.803 ns at most, within 6.0 ns.

``make check-utilization``: partition 51.9% (target 52%), top 50.3%
(target 50%, FAIL), channels 20.16, 19.68 and 20.16 um (limit 40).
``make scan-sim STAGE=final``: all 4 partition and 17 top chains shift
their exact lengths (1715 flops at most). ``make sim-fourstate`` and
``make sim-phase`` passed. The bad-input cases of the flat timing,
clock-tree, utilization and IR checks each failed as they must, on these
final layouts.
