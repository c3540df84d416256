Run 012: partition rebuilt with the route stage's repairs
=========================================================

The partition of run 010 was rebuilt from its clock-tree database with the
route stage of commit ``20d631e``: tie cells beside their loads, clock nets
over 8 loads split by location, and slew and load repair with margin at
global route. Everything before the route stage is run 010's.

Result
------

The route stage put in 3220 tie-high and 288 tie-low cells and split 4
clock nets. Global routing had no overflow. Antenna repair at global route
went from 61 violations to none (46 jumpers, 26 diodes). Detailed routing
went from 8173 violations to 0 in five iterations; 1,597,089 um of wire and
216,968 vias. Seven nets broke the antenna rule after routing and the final
stage's round cleared them.

==============================  ===========  ===========
Figure                          Run 010      Run 012
==============================  ===========  ===========
Setup WNS, global route (slow)  +2.627 ns    +2.583 ns
Worst hold, global route        +0.036 ns    +0.039 ns
Cell area, global route         543,799 um2  569,938 um2
Utilization (cells + macros)    51.9%        52.8%
Router violations               0            0
Antenna nets after the final    0            0
stage
==============================  ===========  ===========

The tie cells cost 26,000 um2 and took the partition over its 52% target.
``repair_tie_fanout`` gives each load a cell of its own; up to 8 RESET_B
pins can share one, which the next rebuild will do.

Layout
------

.. image:: 012_partition_final.png

Not checked
-----------

The whole sign-off run of this layout was running when this record was
written. Its views for the top were written one corner a session.
