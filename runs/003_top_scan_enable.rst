Run 003: top placement with an unbuffered scan enable
=====================================================

The top was placed for the first time, with the partition's placed abstract
placed and abstracted just before in a row of four along the north edge. clk_port,
clk_sym and pclk met at placement, and clk_il missed by 96 ns.

Result
------

Worst setup slack per clock at the slow corner, ideal clocks:

========  ==========
Clock     WNS (ns)
========  ==========
clk_il    -96.326
clk_port  +1.681
clk_sym   +1.931
pclk      +6.105
========  ==========

TNS was -531.5 ns, worst hold -0.628 ns, cell area 1,222,285 um2 and
utilization 49.5 %. The synthesized top had 54,455 logic cells against the
14,000 of the plan.

The worst path ends at a bank's memory enable:

.. code-block:: text

   1    0.009   82.098    0.068    0.601 v _76499_/Y (sg13g2_nor2_1)
                109.465    0.000    0.602 v u_interleaver.u_bank1.u_ram/A_MEN
                        -104.158  -95.724   library setup time

Cause and fix
-------------

The net into A_MEN is 32 um long and carries 9 fF, so the 82 ns slew comes
from the gate's other input, ``scan_en`` (744 ns slew). That net feeds 694
clock gates and the eight memory enables without a single buffer, because
the functional constraints hold ``scan_en`` and ``test_mode`` by case
analysis and repair_design leaves constant nets alone. Both nets switch in
scan shift, so the placement stage of both levels now frees them for
placement and repair and holds them again for the timing reports.

Layout
------

.. image:: 003_top_place.png

The picture shows the top logic gathered under the partitions' pins, the
demultiplexer by the west pins, the staging by the east pins and the bank
ports along both rows of banks.

Not checked
-----------

No global routing was run. Scan chains at the top are not stitched.
