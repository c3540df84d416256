Run 002: partition placed within its period
===========================================

The partition was placed with every supply pin connected, its scan chains
stitched by location, and ``scan_en`` and ``test_mode`` free during repair.
Its floorplan is computed from the synthesized area: (macros + 1.2 x cells)
/ 0.52 at the outline's 1.74 : 1.60 aspect ratio.

Result
------

The figures of the placed partition are given below, against run 001.

=========================  ============  ============
Figure                     Run 001       Run 002
=========================  ============  ============
Logic cells (synthesis)    21,615        22,238
Flops (synthesis)          4,586         4,617
Clock gates                87            91
Core                       1784.6 x      1789.0 x
                           1640.5 um     1644.3 um
clk_port WNS               +1.063 ns     +3.405 ns
TNS                        0.000 ns      0.000 ns
Worst hold (ideal clock)   -0.670 ns     -0.672 ns
Cell area                  472,609 um2   484,795 um2
Utilization                49.7 %        49.9 %
=========================  ============  ============

Both runs used the RTL as it stood at the time, so the cell counts differ.
Flops are 293,198 um2 of the 484,795 um2 of cells, and the partition is
22,238 logic cells against the plan's 16,000.

The worst setup path runs from the line-enable register through the slot
table's state update to ``u_slot_table.state[24]``, with 3.4 ns to spare.
The worst hold path is the store macro's input hold:

.. code-block:: text

   0.305    0.306 ^ u_store1.u_ram/A_DIN[21] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   0.928    0.978   library hold time
           -0.672   slack (VIOLATED)

This is the macro hold of 0.5 to 1.2 ns that the plan expects. It is left
for hold repair after the clock tree, with delay cells ahead of the macro
pins.

Layout
------

.. image:: 002_partition_place.png

The store port logic sits at the macros' pin edges, and the ingress FIFOs,
framer and encoder fill the south half towards the pins.

Not checked
-----------

No global routing was run, so no overflow or DRC figure exists. Hold is
reported with ideal clocks only.
