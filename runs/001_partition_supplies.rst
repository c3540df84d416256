Run 001: partition placement with floating supply pins
======================================================

The partition was taken from its first full synthesis through floorplan,
scan replacement, power grid, placement and scan stitching, and then held to
its constraints and supplies by ``make ci-flow``. Placed timing met at the
slow corner, but the flow check failed.

Result
------

The figures of the placed partition are given below.

=========================  ============
Figure                     Value
=========================  ============
Logic cells (synthesis)    21,615
Flops (synthesis)          4,586
clk_port WNS               +1.063 ns
TNS                        0.000 ns
Worst hold (ideal clock)   -0.670 ns
Cell area                  472,609 um2
Utilization                49.7 %
=========================  ============

The check's own lines:

.. code-block:: text

   unconstrained            PASS 0 endpoints
   macros                   PASS 2 macros
   supply_pins              FAIL 5662 input1/VDD, input1/VSS, input2/VDD, input2/VSS, input3/VDD
   grid_VDD                 PASS 1

Cause and fix
-------------

The supply connections were made once, in the power grid stage. The port
buffers and the repair buffers of the placement stage came later and were
left with their VDD and VSS pins on no net. The grid itself passed, so only
the pin-by-pin check saw them. ``global_connect`` now runs after detailed
placement, and the next run (002) passes every flow check.

Not checked
-----------

No global routing was run, so no overflow or DRC figure exists. Hold is
reported with ideal clocks only.
