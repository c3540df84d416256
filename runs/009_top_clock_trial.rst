Run 009: top clock trunk, first trials
======================================

The top's clock stage (``flow/rtx_top/cts.tcl``) was tried on the placed
database of run 007, with the partition's placed timing model, before the
partition was routed. It builds the unbranched clk_il trunk from the
southwest pin to the clock root in the bank channel, draws the divider to
the root, and then builds trees below the root and below every clock gate.

Diagnosis
---------

Three faults were found and fixed in the script.

* The tree builder skipped the root net with
  ``[WARNING CTS-0105] Net "clk_il_trunk28103" already has clock buffer``,
  because the trunk's last buffer was of the builder's own list and was
  marked as inserted by timing repair. Trunk buffers are now marked as
  netlist cells, and the script fails if any listed net keeps more than
  8 loads after the tree.
* With ``sg13g2_buf_8`` repeaters every 200 um and trunk buffers every
  400 um, the slow-corner insertion to a clk_port register of an ingress
  FIFO was 7.37 ns: 2.03 ns of trunk, 1.19 ns in the divider's
  ``sg13g2_slgcp_1`` driving the first wire, 1.47 ns of delay buffers
  that balance the partition's insertion, and 2.7 ns of H-tree. The trunk
  buffers now stand 800 um apart, each divider gate drives an
  ``sg13g2_buf_16`` beside it, and the trees use ``sg13g2_buf_16``
  repeaters 400 um apart.
* With those changes the worst clk_il insertion was still 5.55 ns. A
  4-sink leaf of clock gates on one ``sg13g2_buf_4`` took 0.92 ns with a
  0.36 ns slew, since the builder clusters macro sinks (clock gates) over
  up to 1.5 mm. The macro clusters are now limited to 100 um.

The partition's placed model gave its clock pin 2.72 pF, the load of every
flop with ideal clocks, which made the clk_port arrival at the partitions
meaningless here (10.5 ns). The top's tree is built against the routed
partition's model, whose clock pin is the root buffer's input.

========================================  ============  ============
Figure (slow corner, estimated)           First try     Second try
========================================  ============  ============
Trunk buffers                             11 @ 400 um   6 @ 800 um
Trunk delay, pin to root                  2.03 ns       1.77 ns
Clock buffers                             3197          3600
Worst clk_il insertion                    6.73 ns       5.55 ns
Setup WNS                                 -19.531 ns    -0.905 ns
========================================  ============  ============

Layout
------

.. image:: 009_top_cts_trial.png

Not checked
-----------

These trials ran on the old RTL (``STAGING_DEPTH`` 16) with unstitched top
chains and the partition's placed model, so no figure of theirs stands for
the design. No hold repair or routing followed.
