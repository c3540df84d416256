Run 006: top with the read selects registered, clk_il missed
============================================================

The top was placed from the RTL that registers the APB read selects beside
the register file, with LOOKAHEAD at 6. It was synthesized to 45,084 logic
cells and 11,506 flops. clk_port, clk_sym and pclk met, and clk_il missed
its target.

Result
------

The worst setup slack per group at the slow corner, ideal clocks:

==========================  ===========  ===========
Group                       Run 005      Run 006
==========================  ===========  ===========
clk_il                      -0.397 ns    -0.886 ns
pclk to clk_il, max delay   +4.816 ns    +4.758 ns
clk_port                    +1.606 ns    +1.561 ns
clk_sym                     +1.704 ns    +3.194 ns
TNS                         -1.191 ns    -1.465 ns
Worst hold (ideal clocks)   -0.667 ns    -0.600 ns
Cell area                   1,158,344    1,109,007
Utilization                 49.5 %       49.5 %
==========================  ===========  ===========

Three paths missed, all from the registered line select into the read
multiplexer:

.. code-block:: text

   0.611    0.611 ^ u_registers.read_line_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   7 0.249  1.576    1.195    1.835 ^ place27766/X (sg13g2_buf_1)
   8 0.123  0.782    0.933    3.103 ^ place27760/X (sg13g2_buf_1)
   ...               0.343    4.914 ^ place27755/X (sg13g2_buf_1)   six buffers
   1 0.102  1.526    1.289    8.409 ^ _46669_/Y (sg13g2_o21ai_1)
            8.965   data arrival time
           -0.886   slack (VIOLATED)

Cause and fix
-------------

The register file follows its configuration outputs to the partitions and
spreads over 5.5 mm (x 1.15 to 6.62 mm), so the four-bit line select must
reach every line's registers. repair_design built that fanout tree for slew
and load only, from the smallest buffer: the first sg13g2_buf_1 drives
0.25 pF with a 1.6 ns slew, and the six stages cost 4.3 ns. Timing repair
sizes such a tree, so the top's placement stage now runs ``repair_timing
-setup`` after detailed placement and legalizes again. The partition keeps
3.4 ns of slack at placement and has no such step.

Layout
------

.. image:: 006_top_place.png

Not checked
-----------

The setup repair was not tried on this netlist. The next run (007) came
from newer RTL, in which the multiplexer met before the repair, so the
repair's effect on this path is not measured.
