Run 015: partition signed off
=============================

Run 013's partition with one more edit in its ECO stage (commit
``f6c7d13``): a delay cell, ``sg13g2_dlygate4sd3_1``, between the reset's
port buffer and the reset synchronizer's two RESET_B pins. Run 013's
sign-off run had missed removal there by 0.021 ns at the fast corner in
shift mode, where the synchronizer is bypassed and ``rst_port_n`` is held
from the port registers' mean clock arrival with no minimum delay; the flow
times only the functional mode, where the port has no hold relation.

ECO stage
---------

::

   eco: delay cell before the reset synchronizer
   eco: 464 instances added, resized or moved
   before: setup 4.524 ns, hold -0.178 ns
   nets routed again: 781
   after: setup 4.488 ns, hold 0.034 ns

Final stage and views as in run 013 (views written one corner a session,
each with its SPEF read back).

Layout
------

.. image:: 015_partition_final.png

Sign-off
--------

``signoff run -j 6 signoff/rtx_partition.toml --record``, whole, both
modes, three corners::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      16 of 16 items passed
   ...
   SIGNOFF PASS rtx_partition: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

==================================  ===========  ===========
Figure (sign-off)                   Run 013      Run 015
==================================  ===========  ===========
Setup, func, slow                   +4.147 ns    +4.147 ns
Hold, func, fast (worst)            +0.050 ns    +0.048 ns
Removal, shift, fast (reset sync)   -0.021 ns    +0.214 ns
Hold, shift, fast (worst)           -0.021 ns    +0.065 ns
Utilization                         51.85%       51.85%
Cell area                           541,998 um2  542,014 um2
Clock latency / skew / port skew    1.729 /      1.729 /
                                    0.333 /      0.333 /
                                    0.152 ns     0.152 ns
IR drop, VDD (ideal supplies)       0.017%       0.017%
Power, workload, typical            14.17 mW     14.17 mW
==================================  ===========  ===========

``runs/signoff.csv`` holds this run's figures.

Not checked
-----------

The kit's extra DRC rule sets and density were not run: the sign-off
configuration sets ``decks.extra_rules`` false, as the command allows above
10,000 cells. The SRAMs are black boxes to DRC and LVS. The mutant
survivors listed in the report (slot age bit, ``il_count`` without reset,
the framer's early opening) stand as listed misses of the bench.
