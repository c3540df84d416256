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
