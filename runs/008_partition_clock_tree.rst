Run 008: partition clock tree size
==================================

The first partition clock tree was built from the placed database of run
002 (``STAGING_DEPTH`` 16) with clusters of 8 sinks, as the kit's fanout
limit of 8 requires. Three settings of the tree builder were tried in turn,
each followed by setup and hold repair at the slow and fast corners.

Diagnosis
---------

The first tree took 1925 clock buffers and 87,166 um2, and the placed
utilization rose from 49.9% to 53.2%, over the partition's target of 52%.
Every buffer was ``sg13g2_buf_16``: the builder characterises with the
largest buffer of its list and uses it for leaves too, and it put repeaters
every 100 um along the H-tree.

================================  ==========  ==========  ==========
Setting                           Try 1       Try 2       Try 3
================================  ==========  ==========  ==========
Buffer list                       buf_8,      buf_4,      buf_4,
                                  buf_16      buf_8,      buf_8
                                              buf_16
Leaf buffer                       buf_16      buf_16      buf_4
Distance between buffers          100 um      200 um      200 um
Clock buffers                     1925        1449        1454
Clock buffer area                 87,166 um2  65,661 um2  45,596 um2
Hold buffers                      576         594         529
Setup slack, slow (estimated)     +1.160 ns   +1.148 ns   +1.118 ns
Hold slack, fast (estimated)      +0.060 ns   +0.059 ns   +0.060 ns
Placed utilization                53.2%       52.5%       51.8%
================================  ==========  ==========  ==========

The flow keeps try 3 (``flow/rtx_partition/cts.tcl``). Its insertion delay
at the slow corner reached 2.11 ns, and the tree builder reported

::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
   with maximum cluster diameter of 1569.0 um.

so the clock gates, which the builder treats as macro sinks, share leaf
buffers across most of the partition. That was left as it is for the
partition and changed at the top (run 009).

Not checked
-----------

The routing of this database was stopped, because ``STAGING_DEPTH`` changed
(run 010). All figures are from placement parasitics.
