Run 011: top with stitched chains, clock trunk, hold repair and routing
======================================================================

The top was built by ``make rtx_top-route`` from the RTL with
``STAGING_DEPTH`` 8: synthesis (37,605 logic cells, 9,075 flops, 437 clock
gates), floorplan, power grid, placement with the 17 chains stitched by
location, the clock stage, hold repair at the fast corner, and routing. It
times the partitions by the models of their built tree (run 010's clock
tree stage).

Placement and chains
--------------------

Placed setup slack at the slow corner with ideal clocks was +0.078 ns
(clk_il), utilization 49.6%. The chains measure 1714 to 1715 flops (1151
to 1154 in a partition, 560 to 564 at the top) and chain 16 has the 88
pclk flops; the divider's two counter flops are on no chain and no chain
ends on a synchronizer's first stage (``make check-floorplan``).

Clock stage
-----------

Five versions of ``flow/rtx_top/cts.tcl`` ran on this placement; each
changed one thing that the previous one's paths showed.

=====  ==============================================  =========  =========
Try    Structure                                       clk_il     TNS
                                                       WNS
=====  ==============================================  =========  =========
1      divider gates under the root's tree,            -2.357 ns  -16.29 ns
       one tree a clock-gate net
2      trees built without a net list                  -4.723 ns  -1427.8 ns
3      divider at the trunk's end, free registers      -5.182 ns  -23.15 ns
       balanced to the gated ones
4      as 3, counter and run flag at the trunk's end   -2.326 ns  -5.46 ns
5      as 4, reset synchronizers left in place         -0.636 ns  -4.10 ns
=====  ==============================================  =========  =========

* Try 1 placed the divider's gates at a leaf of the clk_il tree, 2.3 ns
  after the root, and the registers behind clock gates came up to 1.8 ns
  after the free ones.
* Try 2 let the tree builder find the trees from the pin. It balanced the
  trunk's end against the root's whole tree and put 46 delay buffers ahead
  of the divider (clk_port insertion 13.3 ns, 788 delay buffers in all).
* Try 3 drove the divider gates from the trunk's end, but the counter that
  makes their enables stayed behind the root's tree, 3.0 ns late: clock
  gating slack -5.18 ns.
* Try 4 drew the divider with the reset synchronizers to the root, and the
  synchronizers' outputs then ran 3 mm back to their test multiplexers
  (recovery slack -2.33 ns on ``u_reset_il.stage2`` to the register file).
* Try 5, the flow's, draws only the gates, counter, run flag and the logic
  between them. The free registers of each tree get ``sg13g2_buf_4``
  stages for the difference of the means: clk_il 3.645 ns free against
  4.243 ns gated (5 stages), clk_port 4.457 against 4.939 (4), clk_sym
  4.208 against 4.562 (3). The worst remaining path is the APB address
  into a register clock gate's enable (-0.636 ns), left to the repair at
  global route.

Hold at the fast corner took 2653 buffers for 1825 endpoints (utilization
50.2%, over the 50% target).

Routing
-------

The route stage put in 5951 tie-high and 1142 tie-low cells, split 10 clock
nets over 8 loads, and placed 904 antenna cells at the partitions' pins
and at the top gates they drive. Global routing had no overflow (7.91% of
the resources used). After repair on global-route parasitics the slow
corner had +0.074 ns of setup slack and no negative slack on any clock.
One round of antenna repair took 464 violations to 74 and put in 161
diodes. Detailed routing took 48 minutes on 8 threads and went from 26,937
violations to 0 in seven iterations (26937, 4105, 3372, 39, 3, 3, 0), with
6,659,532 um of wire and 474,911 vias. Sixty-four nets still broke the
antenna rule after routing; the final stage's one round of diodes and
rerouting left one.

The final stage then placed fill, wrote the database and streamed the
layout (403 MB with the partitions' and banks' layouts merged), and timed
the top at the slow corner on its extracted parasitics, with the partitions'
post-tree models:

=====================  ===========  ===========
Clock                  Setup        Hold (slow)
=====================  ===========  ===========
clk_il                 +1.934 ns    -0.937 ns
clk_port               +2.604 ns    -0.663 ns
clk_sym                +1.138 ns    +0.133 ns
pclk                   +7.380 ns    +0.280 ns
=====================  ===========  ===========

Setup has no negative slack. The hold misses at the slow corner start at
the divider's run flag and counter, which sit on the trunk's end about
2.4 ns ahead of the registers they feed (``u_run_sync.stage2`` into the
staging, -0.937 ns, ten endpoints in the report). The hold stage repairs at
the fast corner alone, where the same paths were met; it needs a second
session at the slow corner.

Layout
------

.. image:: 011_top_route.png

.. image:: 011_top_final.png

Not checked
-----------

The top's whole sign-off run had not finished when this record was
written. The figures above are the flow's own reports, one corner each;
the fast corner was not timed on extracted parasitics. The
partitions are timed by their post-tree models, not by the routed ones.
Insertion delay and skew are the means the clock stage printed, not the
flat check's figures.
