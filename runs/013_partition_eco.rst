Run 013: partition with merged ties, an ECO stage and a sign-off run
====================================================================

The partition was rebuilt from its clock-tree database (run 010's) with the
flow of commit ``c2c0972``: the route stage merges the tie cells, buffers
``scan_in[3]`` at its port, resizes oversized clock leaves and keeps net
names apart from instance names; the new eco stage repairs the routed
layout on extracted parasitics; the final views read their SPEF back.

Route stage
-----------

::

   sg13g2_tiehi: 3220 ties merged into 590
   sg13g2_tielo: 288 ties merged into 42
   clock nets split: 4
   port buffer on scan_in[3]
   clock leaf buffers resized to sg13g2_buf_8: 430
   nets renamed apart from instances: 0

Global routing ended with no overflow (Metal2 32.6% used, Metal3 28.6%).
At global route: setup +2.666 ns, hold +0.040 ns, 539,697 um2 of cells,
51.8% utilization (run 012: 569,938 um2, 52.8%). Detailed routing went from
8056 violations to 0 in five iterations.

ECO stage
---------

The routed layout was extracted in a session of its own and read back as
SPEF at both corners (``build/rtx_partition/eco/summary.txt``)::

   before: setup 4.524 ns, hold -0.178 ns
   nets routed again: 776
   after: setup 4.489 ns, hold 0.034 ns

Before the repairs the extraction showed ``u_store0.u_ram/A_DOUT[17]`` at
0.08 pF and ``A_DOUT[16]`` at 0.07 pF against 0.064 pF; repair_design put 5
buffers on 5 nets and repair_timing 127 hold buffers on 142 endpoints, and
no slew, load or fanout violation was left. The incremental detailed route
went from 975 violations to 0 in 8.5 minutes.

A first trial of the stage, on run 012's routed database, extracted in the
same session and then stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1652.16, 1024.51)
   end=(1653.6, 998.76), layer Metal2 on net net12972

The net's wire, read back, had the same points as before extraction in
another order: the extraction orders each wire afresh, and the router then
reads a diagonal. The stage now extracts in a child session.

The final stage's own report did not read its SPEF back and gave hold
-0.406 ns at the slow corner into ``u_store1.u_ram/A_DIN[54]``; ``sta`` with
that SPEF read gives +0.393 ns on the same path. The partition's final views
had been written the same way and were written again with the SPEF read.

Layout
------

.. image:: 013_partition_final.png

Sign-off
--------

``signoff run signoff/rtx_partition.toml --record``, whole, both modes,
three corners, without the kit's extra DRC rules (``decks.extra_rules``
false above 10,000 cells). Every check passed except slack and those whose
pending rows no longer had anything under them::

   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   OPEN  slack        41 of 42 items passed
         fail removal/shift/fast_1p32V_m40C: -0.021369 ns (at least 0),
         rst_port_n to u_reset_sync.stage2$_DFF_PN0_/RESET_B; 2 of 1396
         endpoints miss, by 0.04273 ns in all
   FAIL  structure, equiv, crossings, parasitics, electrical, power, ir,
         gatesim, rtl, record: nothing fails under the pending row: remove
         the row

==================================  ==========  ==========
Figure (sign-off)                   Run 012     Run 013
==================================  ==========  ==========
Setup, func, slow                   +3.818 ns   +4.147 ns
Hold, func, slow / fast             -0.103 /    +0.174 /
                                    -0.042 ns   +0.050 ns
Hold, shift, fast                   -0.017 ns   -0.021 ns
                                                (removal)
SRAM output load, worst             88.5 fF     within 64
Utilization                         52.8%       51.85%
IR drop, VDD                        (no run)    0.017%
Power, workload, typical            (no run)    14.17 mW
Clock skew / port skew              (no run)    0.333 /
                                                0.152 ns
==================================  ==========  ==========

The one miss is a check that the flow does not see: it times the
functional mode, where ``rst_port_n`` has no hold relation to clk_port. In
shift mode the synchronizer is bypassed and the port is held from the port
registers' mean clock arrival with no minimum delay, while the
synchronizer's flops are clocked 0.1 ns after it. The partition's ECO stage
now puts a delay cell in front of the synchronizer's two reset pins; that is
run 015.

Not checked
-----------

The kit's extra DRC rules and density were not run. The figures of the
flow's own final report are not those of sign-off (no SPEF read back).
