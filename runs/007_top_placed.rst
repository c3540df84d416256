Run 007: top placed with positive slack on every clock
======================================================

The top was placed from the RTL with the interleaver's bank ports,
scheduler (one bypass port per column) and staging as committed, LOOKAHEAD
6, with setup repair in the placement stage. Every clock met at the slow
corner.

Result
------

The worst setup slack per group at the slow corner, ideal clocks, against
run 006 and the targets:

==========================  ===========  ===========  ===========
Group                       Run 006      Run 007      Target
==========================  ===========  ===========  ===========
clk_il                      -0.886 ns    +0.375 ns    -0.43 ns
pclk to clk_il, max delay   +4.758 ns    +5.149 ns    0 ns
clk_port                    +1.561 ns    +1.605 ns    -0.87 ns
clk_sym                     +3.194 ns    +3.088 ns    -1.74 ns
pclk                        +6.528 ns    +6.450 ns
TNS                         -1.465 ns    0.000 ns
Worst hold (ideal clocks)   -0.600 ns    -0.673 ns
Logic cells (synthesis)     45,084       45,035
Flops (synthesis)           11,506       11,635
Core                        7599 x       7601 x
                            3799 um      3799 um
Cell area                   1,109,007    1,114,847
Utilization                 49.5 %       49.5 %
==========================  ===========  ===========

repair_timing reported ``[INFO RSZ-0098] No setup violations found``, so
the gain comes from the RTL and the placement it gave: the register read
multiplexer now meets with 0.66 ns (``read_field_q[0]`` to
``reg_rdata[4]``). The worst clk_il path is the scheduler's one-cycle grant
(``u_scheduler.row_pending[41]`` to ``row_pending[11]``, +0.375 ns), the
worst clk_port path is ``scan_in[15]`` into ``u_partition3`` through the
partition's timing model, and the worst clk_sym path ends at a lane strobe.

The worst hold paths are the bank macros' input hold, as in the partition
(run 002), and are left for hold repair after the clock tree.

``make check-floorplan`` passed on this database and on the partition of
run 002.

Layout
------

.. image:: 007_top_place.png

Not checked
-----------

No global routing was run, so no overflow or DRC figure exists. Hold is
reported with ideal clocks. The top's scan chains are not stitched.
