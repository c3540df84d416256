Run 004: top placed, APB read crossing over its bound
=====================================================

The top was placed again with ``scan_en`` and ``test_mode`` free during
repair (run 003's fix). Every clock's register-to-register paths now meet
at the slow corner, and the only misses are two paths of the APB read
crossing from pclk to clk_il, which the constraints bound to one clk_il
period.

Result
------

The worst setup slack per group, before and after the fix, is given below.

==========================  ===========  ===========
Group                       Run 003      Run 004
==========================  ===========  ===========
clk_il, register to reg.    -96.326 ns   +0.285 ns
clk_port                    +1.681 ns    +1.595 ns
clk_sym                     +1.931 ns    +2.651 ns
pclk                        +6.105 ns    +8.978 ns
pclk to clk_il, max delay   not reached  -1.239 ns
TNS                         -531.485 ns  -1.483 ns
Worst hold (ideal clocks)   -0.628 ns    -0.596 ns
Cell area                   1,222,285    1,211,965
Utilization                 49.5 %       49.5 %
==========================  ===========  ===========

The synthesized top had 51,998 logic cells, 12,157 flops and 694 clock
gates, against the plan's 14,000 cells. The core came out at 7624 x 3814 um
from (4 partitions + 8 banks + 1.2 x cells) / 0.50 on a 2:1 outline.

The worst clk_il path is the scheduler's one-cycle grant
(``u_scheduler.row_pending[57]`` to ``row_pending[15]``, +0.285 ns). The
worst clk_port path is scan_in[15] into ``u_partition3``, and the worst
clk_sym path ends at a lane strobe.

The failing crossing, shortened:

.. code-block:: text

   Startpoint: u_apb.addr_q[2]$_DFF_P_ (clocked by pclk)
   Endpoint: u_apb.result_rdata_q[15]$_SDFF_PN0_ (clocked by clk_il)
   Path Group: path delay
      0.457    0.457 v u_apb.addr_q[2]$_DFF_P_/Q
      ...      2.708 v place24741/X (sg13g2_buf_1)     six buffers of address fanout
      2.253    7.590 ^ _65611_/Y (sg13g2_a221oi_1)     read multiplexer
      0.289    9.517 v place22416/X (sg13g2_buf_16)
               9.559   data arrival time
      8.695    8.695   max_delay
              -1.239   slack (VIOLATED)

Cause
-----

The held APB address is decoded and drives the read multiplexer of all 16
lines' registers in the same clk_il cycle as the capture. The placer puts
the 2,593 register-file cells next to the partitions' cfg pins (x 2.6 to
4.7 mm, y 1.9 to 2.1 mm), since the configuration fans out to all four
partitions, while the APB slave stays by its pins at the south edge (y 0.1
to 0.3 mm). The address travels 1.8 mm north through six buffers, the
multiplexer adds about 5 ns, and the data travels back south to the capture
register. The cause is in the RTL: the held address should be captured by
clk_il flops at the synchronized request, and the decode and multiplexer
should form an ordinary clk_il path of their own (one more cycle of APB
latency). This goes to the integrator. Moving the register file to the APB
slave would only trade this path for the configuration wires to the
partitions.

Layout
------

.. image:: 004_top_place.png

The APB slave is the small group at the south edge, the register file the
band under partitions 1 to 3, the scheduler the large group above banks 1
and 2, and the bank ports the thin rows along both bank rows.

Not checked
-----------

No global routing was run. Hold is reported with ideal clocks. The top's
scan chains are not stitched, so the shift mode was not placed for.
