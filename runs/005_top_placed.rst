Run 005: top placed within its targets
======================================

The top was placed from the RTL in which the APB slave captures the held
address with clk_il flops (``u_apb.addr_il_q``) before the register read
multiplexer. The pclk to clk_il crossing now has slack, and the worst path
of every clock is within the 5 % of its period that the targets allow.

Result
------

The worst setup slack per group at the slow corner, ideal clocks, against
run 004 and the targets:

==========================  ===========  ===========  ===========
Group                       Run 004      Run 005      Target
==========================  ===========  ===========  ===========
clk_il                      +0.285 ns    -0.397 ns    -0.43 ns
pclk to clk_il, max delay   -1.239 ns    +4.816 ns    0 ns
clk_port                    +1.595 ns    +1.606 ns    -0.87 ns
clk_sym                     +2.651 ns    +1.704 ns    -1.74 ns
pclk                        +8.978 ns    +5.562 ns
TNS                         -1.483 ns    -1.191 ns
Worst hold (ideal clocks)   -0.596 ns    -0.667 ns
Logic cells (synthesis)     51,998       50,831
Flops (synthesis)           12,157       11,268
Cell area                   1,211,965    1,158,344
Utilization                 49.5 %       49.5 %
==========================  ===========  ===========  ===========

The worst clk_il path is now the read multiplexer itself, from the clk_il
copy of the address at the APB slave to ``u_registers.reg_rdata[5]``:

.. code-block:: text

   0.578    0.578 ^ u_apb.addr_il_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.266    2.302 v place28072/X (sg13g2_buf_4)      address fanout
   0.749    6.258 ^ _64115_/Y (sg13g2_a22oi_1)       read multiplexer
            8.472   data arrival time
            8.075   data required time
           -0.397   slack (VIOLATED)

Four more paths of the same multiplexer miss by 0.125 to 0.291 ns. The
address register stands at the APB slave by the south pins, and the
register file 1.7 mm north under the partitions, so about 2 ns of the path
is wire and buffering. The RTL could register the decoded select beside
the register file to remove the rest. It is within the target as it stands,
and the clock tree and timing repair have not been run on it.

The same run also failed ``make check-floorplan``:

.. code-block:: text

   partitions           FAIL 4 in a row, widest channel 20.16 um u_partition0 off the north edge; ...

The gap between the core's north edge and the partitions was 2147.04 um
divided by the 3.78 um row height, which is 568 rows exactly, and floor()
of the rounded quotient gave 567. The partitions stood one row low. Both
floorplans now add a small term before floor(), and the check is kept as
it is.

Layout
------

.. image:: 005_top_place.png

Not checked
-----------

No global routing was run. Hold is reported with ideal clocks. The top's
scan chains are not stitched.
