.. ============================================================================
.. integration.rst  Cistus-RTX notes for chip integration
.. ============================================================================

============================
Cistus-RTX integration notes
============================

1 Block
=======

Cistus-RTX is placed on the chip as one hard macro, ``rtx_top``, in IHP
SG13G2. It holds four placements of the hardened ``rtx_partition`` in a row
along its north edge, eight 512x64 SRAM banks in the south half, and the
top's own logic. The GDS of ``rtx_top`` contains the partitions' layout, so
the chip needs the partition's views only to time paths across the
partition's edge. The function, clocks and registers are defined in the
specification and the interface document.

1.1 Outline and layers
----------------------

The outline of both levels is listed below. The cores come from the
floorplan stage of run 016 (top) and run 002 (partition) and have not
changed since. Each die adds a margin of 16 sites (7.68 um) left and right
and 2 rows (7.56 um) top and bottom. The LEF views are authoritative.

=======================  ==========================  ==========================
Figure                   ``rtx_top``                 ``rtx_partition``
=======================  ==========================  ==========================
die                      7626.24 x 3821.58 um        1804.32 x 1659.42 um
core                     7610.88 x 3806.46 um        1788.96 x 1644.30 um
routing layers           Metal1 to TopMetal2         Metal1 to TopMetal1
supply pins              VDD and VSS on TopMetal2    VDD and VSS on TopMetal1
=======================  ==========================  ==========================

Metal1 carries the cell rails, and signals are routed from Metal2 up.
TopMetal2 carries the supply straps across the whole outline, so the chip
must route no signal over the block.

1.2 Pins
--------

Pins stand on three sides, on Metal3 on the west and east edges and on
Metal4 on the south edge, at least 2 um apart. Each group occupies the span
of its edge listed below, as a fraction of the core's edge counted from the
south end of the west and east edges and from the west end of the south
edge. The exact positions are in the LEF view.

=====  ===========  ========================================================
Side   Span         Pins
=====  ===========  ========================================================
west   5% to 50%    ``ptm_clk``, ``ptm_valid``, ``ptm_data``, ``ptm_line``,
                    ``ptm_sop``, ``ptm_eop``, ``ptm_empty``, ``ptm_ready``
east   5% to 55%    ``lane_clk``, ``lane_data``, ``lane_strobe``,
                    ``lane_req``, ``rrc_valid``, ``rrc_line``, ``rrc_data``
south  1% to 12%    ``clk_il``, ``pclk``, ``rst_n``, ``presetn``
south  12% to 35%   ``apb_*``
south  35% to 60%   ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
north  none
=====  ===========  ========================================================

1.3 Supply
----------

The supply pins are the top's TopMetal2 straps, 4.0 um wide at a pitch of
60 um, which run to the die edge. The partitions' TopMetal1 straps are
joined to them inside the block. Run 020 had 189 VDD and 192 VSS pin shapes.
The chip grid must hold every strap at the supply, since the block's drop
was analysed with an ideal supply at every pin shape (section 6).


2 Clocks
========

2.1 Clock inputs
----------------

The block has two clock inputs, both on the south edge near the southwest
corner, where the chip clock pad is expected.

==========  =========  =========================================================
Pin         Frequency  Use
==========  =========  =========================================================
``clk_il``  115 MHz    interleaver clock and source of clk_port (57.5 MHz) and
                       clk_sym (28.75 MHz), which are made inside the block
``pclk``    50 MHz     APB clock, asynchronous to clk_il
==========  =========  =========================================================

Inside the block, clk_il runs from its pin through a trunk and an H-tree to
four region taps, where the divided clocks are gated (specification,
section 10). The insertion delay to any register or SRAM may not exceed
6.0 ns. The chip's clock tree must treat the ``clk_il`` pin as a sink whose
latency is the block's mean insertion delay, listed below, so that the
chip's own registers stay balanced against the block's. The figures below
come from run 027's final layouts: the latest sink from ``make
check-clock-tree`` on the flat netlists with both levels' sign-off SPEF,
and the mean latencies from the sign-off command's port-skew items, which
average the registers that hold each clock's ports (12 for clk_il, 92 for
clk_port, 189 for clk_sym, 73 for pclk, functional mode). The mean over
all registers of a clock is not reported by either yet.

=================================================  ============  ============
Figure (run 027, ns)                               Slow corner   Fast corner
=================================================  ============  ============
mean latency of the clk_il port registers          4.918         2.196
mean latency of the clk_port port registers        4.835         2.149
mean latency of the clk_sym port registers         4.843         2.170
insertion delay to the latest sink, any clock      5.487         2.455
mean pclk latency of the APB port registers        1.391         0.618
=================================================  ============  ============

2.2 Forwarded clocks
--------------------

The block forwards two clocks to its neighbours. ``ptm_clk`` is clk_port,
leaving on the west edge with the PTM-TC port, and ``lane_clk`` is clk_sym,
leaving on the east edge with the lanes and RRC words. Both are gated from
clk_il, so each pulse is one clk_il high phase, ``ptm_clk`` has a 25% and
``lane_clk`` a 12.5% duty cycle, and ``lane_clk`` rises with every second
``ptm_clk`` edge. Neither gives a pulse while ``rst_n`` holds the divider,
and both restart together on whole pulses, so the neighbours must tolerate a
clock that stops during reset.

The budgets of the interface document (section 1) are applied against the
mean arrival of clk_port and clk_sym at the port registers, and each
forwarded clock is built toward that same latency at its pin. The
neighbours can take the budgets against the forwarded clocks at the pins,
less the skew listed below: ``ptm_clk`` reaches its pin up to 0.29 ns
before the clk_port reference (slow corner), so ``ptm_ready`` reaches the
pin that much later against ``ptm_clk`` than the budget counts, and data
that the neighbour launches on ``ptm_clk`` arrives that much earlier
against the block's capture; the neighbour's timing must count this skew.
``lane_clk`` is within 0.04 ns of its reference. The figures come from the hand-off's
constraints sessions (``build/handoff/work/rtx_top/*.forwarded``), with
nominal latencies, in the functional mode. In scan shift both clocks
follow clk_il through the open divider gates (section 3.1); the views of
runs 028 and 029 were made with shift constraints under which the timer
held them, so they give no shift-mode skew (record 030).

=========================================================  ============================
Figure                                                     Value
=========================================================  ============================
``ptm_clk`` at its pin less the latency of the clk_port    STA, run 029, func, early / late: slow
reference register of the port budgets                     -0.247 / -0.290 ns, typical -0.190 /
                                                           -0.217, fast -0.140 / -0.164 (pin 4.532 /
                                                           4.613 ns against 4.779 / 4.902 at slow)
``lane_clk`` at its pin less the latency of the clk_sym    STA, run 029, func, early / late: slow
reference register                                         -0.007 / -0.029 ns, typical -0.025 /
                                                           -0.040, fast -0.024 / -0.036
clk_il pin to ``ptm_clk`` and ``lane_clk`` pins, slow and  ``ptm_clk`` 4.612 and 2.081 ns, ``lane_clk``
fast (gate simulation)                                     4.703 and 2.111 ns (run 027's final
                                                           netlists, SDF from the sign-off SPEF,
                                                           ``make sim-phase-gates``)
=========================================================  ============================

After ``rst_n`` rises, the divider's synchronizer makes the third or fourth
clk_il edge that the divider sees the first common edge of both forwarded
clocks. The divider sees each edge later than the pin by its clock latency,
so a release shortly after an edge at the pin can make it the second edge
counted at the pin. The neighbours must not count on a fixed edge.


3 Modes and test
================

3.1 Modes
---------

The block has a functional mode and a scan shift mode, and constraints are
handed over for each. The tester sets the mode with two static pins, as
listed below.

=======  ============  ===============  ============================================
Mode     ``scan_en``   ``test_mode``    Clocks
=======  ============  ===============  ============================================
func     0             0                as in section 2.1, dividers run
shift    1             1                clk_il and pclk 20 MHz from the tester,
                                        dividers bypassed
=======  ============  ===============  ============================================

In shift mode both divider gates pass every clk_il pulse, so clk_port,
clk_sym and both forwarded clocks follow clk_il. Every reset synchronizer
passes its input straight through, so ``rst_n`` and ``presetn`` act at once,
and every SRAM is disabled. The scan ports have 20 ns each way against the
tester clock.

3.2 Scan shift
--------------

A shift is run in the steps below.

1. Stop clk_il low.
2. Set ``scan_en`` and ``test_mode`` high.
3. After at least one shift period (50 ns), run clk_il and pclk at the
   shift frequency and shift the chains through ``scan_in`` and
   ``scan_out``.
4. Stop clk_il low and set ``scan_en`` and ``test_mode`` low.
5. After at least one shift period, restart clk_il and pclk at their
   functional frequencies and apply ``rst_n`` (section 4).

``test_mode`` reaches the divider and its gates through a buffer tree, so
the clock must stay stopped while it settles. The gate simulation waits one
shift period. A wait of 7 ns cut the first clk_port pulse after the exit in a
development run of the gate simulation on the clock tree stage netlists of
the current rebuild (run 022), with placement parasitics.

The block has 17 chains. Chain 4\ *p* + *c* (0 to 15) runs through chain
*c* of partition *p* and then through top flip-flops of the clk_il family,
and chain 16 holds the pclk domain. The lengths below were traced on the
clock tree stage netlist of the current rebuild (run 022), with the
partition's ECO stage netlist in its four instances. The final netlists of
run 027 trace to the same lengths, and on them every chain shifted its
exact traced length (``make scan-sim-final``: the partition's 4 chains in
1250 shift cycles and the top's 17 in 1811, 0 failed).

=======  ===============  ==========  =========  ======
Chain    Partition chain  Partition   Top        Length
                          flops       flops
=======  ===============  ==========  =========  ======
0        0 of 0           1154        560        1714
1        1 of 0           1154        561        1715
2        2 of 0           1154        561        1715
3        3 of 0           1151        563        1714
4        0 of 1           1154        561        1715
5        1 of 1           1154        561        1715
6        2 of 1           1154        560        1714
7        3 of 1           1151        564        1715
8        0 of 2           1154        561        1715
9        1 of 2           1154        560        1714
10       2 of 2           1154        561        1715
11       3 of 2           1151        564        1715
12       0 of 3           1154        560        1714
13       1 of 3           1154        561        1715
14       2 of 3           1154        561        1715
15       3 of 3           1151        564        1715
16       none             none        88         88
=======  ===============  ==========  =========  ======

No memory BIST is offered, since the SRAMs' BIST ports are tied off.


4 Resets
========

``rst_n`` resets the clk_il family and ``presetn`` the APB slave. Both are
asserted asynchronously and may be released at any time, since each is
synchronized inside. Each must be held low for at least 4 pclk cycles and
8 clk_il cycles with both clocks running. ``rst_n`` must be applied after
power-up before any other use, and again after every scan exit.
``presetn`` may be applied alone at any time, and leaves the divided
clocks, the data path and the configuration untouched.

Each domain leaves reset on the second edge of its own clock after the
clk_il reset is released. The earliest transfer at each port after a reset
is listed below. The APB rules are those of the interface document.

================  =================================================================
Port              Earliest transfer after the reset
================  =================================================================
west              ``ptm_ready`` rises no earlier than the edge given in the
                  interface document (section 5.7), and a word is taken only with
                  its ready bit high
east, lanes       ``lane_strobe`` comes no earlier than the edge given in the
                  interface document (section 5.7)
APB               served normally from the 8th pclk cycle after ``rst_n`` rises;
                  an access during ``rst_n`` ends at once with ``apb_slverr``; an
                  access begun while ``presetn`` holds the slave waits and is
                  served after the release
east, RRC words   dropped while the clk_sym logic is in reset; the earliest word
                  taken after ``rst_n`` was not measured
================  =================================================================

The interface document gives these rules in full (sections 5.7, 5.16 and
5.17), with those for a line enable.


5 Registers
===========

The APB slave has a 12-bit byte address space with 32-bit registers. The
register map, the fields, the reset values and the access rules are in the
interface document (section 4). A line's profile is changed only while the
line is disabled, and every disable lasts a minimum time, as the
specification requires (section 3).


6 Supply and IR drop
====================

The static IR-drop limit of the specification is 3% per rail for the block
from its supply pins. The two levels' drops add, so the block uses 1.5% in
the top and 1.5% in the partition. The chip grid's drop up to the block's
pins comes on top and is the chip's own share. The figures below were
measured on the layouts of the previous clock tree, with an ideal supply at
every pin shape of each level, and are to be measured again on the final
run. They rest on the power of the sustained workload at the typical corner
with the kit's SRAM power figures, so they are estimates.

=============================  ==============  ==============  =========================
Level                          VDD             VSS             Run
=============================  ==============  ==============  =========================
``rtx_partition``              0.017%          0.016%          015 (sign-off ``ir``)
``rtx_top``                    0.067%          0.064%          020 (sign-off ``ir``)
sum                            0.084%          0.080%          ``make check-ir``, 020
=============================  ==============  ==============  =========================


7 Views
=======

``make handoff`` writes the views of each level into
``build/handoff/rtx_top/`` and ``build/handoff/rtx_partition/`` from that
level's final layout. Each folder also holds ``manifest.txt``, which gives
every file with its size, its SHA-256 sum, the commit that wrote it and the
stage or session that made it. The files of one level are listed below.

========================================  ========================================  ===============  ===========
File                                      Content                                   Corners          Modes
========================================  ========================================  ===============  ===========
``<level>.gds``                           final layout, fill included
``<level>.lef``                           abstract: outline, pins, every used
                                          layer blocked whole, supply pins
``<level>.v``                             gate netlist with scan chains
``<level>_<corner>.spef``                 parasitics of the final routing           slow, typ, fast
``<level>_<mode>_<corner>.lib``           Liberty timing model                      slow, typ, fast  func, shift
``<level>_<mode>.sdc``                    the level's constraints, for its          references at    func, shift
                                          netlist with SPEF                         slow
``<level>_model_<mode>_<corner>.sdc``     constraints of the Liberty model of the   slow, typ, fast  func, shift
                                          same mode and corner
========================================  ========================================  ===============  ===========

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the SRAMs, as the kit's views
are). The kit has one extraction rule set, so the three SPEF files of a
level hold the same RC. They are written per corner so that each model and
its parasitics come from one session.

The pins of both abstracts are checked by ``make check-handoff-pins``: the
top's on the sides listed in section 1.2 with its supply pins on TopMetal2,
and the partition's on its south edge with its supply pins on TopMetal1.

7.1 Timing models
-----------------

Each level is extracted by OpenROAD once per corner. Its models are then
written by ``write_timing_model`` in sta sessions that each load one corner
and one mode and time the level flat from its hand-off netlist and SPEF
(the top with the partition's netlist and SPEF in its four instances), with
clocks propagated through the routed tree. Loading several corners at once
would give the fast model the slow clock-to-output. No input is given a
driving cell, since the tool would count it into every arc from that input,
the clock's into every arc. Each input keeps instead the slew that the
constraints' driving cell (``sg13g2_buf_4``) gave it.

The tool writes its arcs without derates, and a derate set around the model
reaches only its delay arcs. The setup and hold margins from each input to
each clock pin are therefore raised by what the 5% derates take from the
worst slack from that input to that clock's registers in the level itself,
net of the credit for a clock path that the reference register shares with
the capturing one. Where that slack is bounded without clock latency
(``set_max_delay -ignore_clock_latency``, as for ``rst_n``, ``presetn`` and
the partition's ``rst_port_n`` in func mode), the margin also gets back the
clock latency that the tool subtracts in it.

Every arc counts from the model's clock pins. The top's divided clocks
(clk_port on the four region gates, clk_sym on its gate) are not visible at
its pins, so the top's model times the registers behind them on clk_il, and
their margins carry the divided clock's own uncertainty. The model
constraints define clk_port and clk_sym as virtual clocks and give each
transfer between them and clk_il the divided clock's period in clk_il
cycles (``set_multicycle_path`` 2 and 4 for setup, 1 and 3 for hold).

The forwarded clocks are arcs of the top's model. ``ptm_clk`` and
``lane_clk`` each have a clock-to-output arc from ``clk_il`` with their late
latency and a combinational arc with their early latency, and STA takes the
smaller as the early arrival and the larger as the late one. The model
constraints define both as generated clocks on those pins, so the
neighbours see the data against them as they see it on the layout.

The level's own SDC counts the port budgets from the mean clock arrival at
its registers (``-reference_pin``). The model constraints give the same
budgets from the clock at the pin, with the latency of each reference
register without derates added to the delay. The header of each file lists
the references and their latencies at its corner.

7.2 Model check
---------------

``make check-handoff-model`` times every port of each model in a netlist
with one instance of it and its model constraints, and compares each port's
worst setup and hold slack, and the latency of each forwarded clock, with
flat timing of the same level: the level's netlist with its SPEF and its own
SDC, and for the top the partition's netlist and SPEF linked into the four
instances. It runs at every corner in both modes.

A model that is optimistic at a port by more than the hold uncertainty
(50 ps) could pass a path that flat timing fails by more than the margin
that the specification keeps for what the analysis leaves out, so the check
fails there. A forwarded clock's latency is held to 50 ps either way.
Pessimism costs the integrator margin only. It comes mainly from the clock
path that a port's register shares with the reference register, whose
derates flat timing gives back and a model with one pin per clock cannot:
at 5% early and late that is 10% of the shared latency, at most 0.6 ns
under the 6.0 ns insertion delay target. More pessimism than 0.6 ns fails
the check as a sign of another fault.

The partition's views were made in run 024 (``runs/024_handoff_views.rst``)
from its final layout of this session's first rebuild, which still had the
earlier partition clock tree, and again from run 023's layout, where every
session passed with at most 0.0032 ns of optimism and 0.144 ns of
pessimism. On the first layout its model check passed at every
corner in both modes. The largest differences, model less flat, are listed
below. No port's hold was optimistic, and the pessimism lies at outputs.

=====  ======  ============================  =============  ==========================
Mode   Corner  Setup optimism (ns)           Hold optimism  Pessimism (ns)
=====  ======  ============================  =============  ==========================
func   slow    +0.009 (``scan_in[3]``)       none           0.150 (``scan_out[1]``)
shift  slow    +0.009 (``ptm_data[0]``)      none           0.150 (``scan_out[1]``)
func   typ     +0.009 (``cfg_enable[1]``)    none           0.091 (``il_data[3]``)
shift  typ     +0.009 (``cfg_r[6]``)         none           0.091 (``il_data[3]``)
func   fast    +0.010 (``ptm_sop``)          none           0.081 (``il_data[0]``)
shift  fast    +0.010 (``ptm_sop``)          none           0.081 (``il_data[14]``)
=====  ======  ============================  =============  ==========================

The top's first views from a routed layout were made in run 028
(``runs/028_top_handoff.rst``) from run 027's final layouts, and again in
run 029 (``runs/029_top_antenna.rst``) from that run's final layout of the
top, with the partition's views of the same run in its four instances. The
views of run 029 are the ones handed over. Both abstracts pass the pin
check (402 top pins and 227 partition pins, none off its side; supply pins
on TopMetal2 and TopMetal1), and the model check passed at every corner in
both modes at both levels. The top's largest differences, model less flat,
run 029:

=====  ======  ================================  ==============================  ================================
Mode   Corner  Setup optimism (ns)               Hold optimism (ns)              Pessimism (ns)
=====  ======  ================================  ==============================  ================================
func   slow    +0.0026 (``apb_wdata[27]``)       +0.0209 (``scan_in[1]``)        0.369 (``ptm_ready[9]``)
shift  slow    +0.0025 (``apb_wdata[17]``)       +0.0088 (``rst_n``)             0.336 (``scan_out[7]``)
func   typ     +0.0021 (``apb_addr[7]``)         +0.0175 (``scan_in[2]``)        0.256 (``ptm_ready[15]``)
shift  typ     +0.0021 (``apb_wdata[6]``)        +0.0084 (``rst_n``)             0.237 (``scan_out[2]``)
func   fast    +0.0017 (``apb_wdata[22]``)       +0.0131 (``scan_in[2]``)        0.192 (``ptm_ready[14]``)
shift  fast    +0.0017 (``apb_wdata[23]``)       +0.0076 (``rst_n``)             0.189 (``scan_out[13]``)
=====  ======  ================================  ==============================  ================================

The forwarded clocks' latency in the model was within 0.0009 ns of flat
timing in the functional mode. The shift-mode models and constraints of
runs 028 and 029 were written with shift constraints under which the timer
took the divider gates' outputs as the constant 0 (record 030), so they
time neither the forwarded clocks nor any register behind the divider
gates in that mode: the partitions and the clk_port and clk_sym regions.
Shift-mode views of the rebuilt top replace them. The partition's
model was at most 0.0032 ns optimistic (hold, ``scan_in[1]``) and 0.144 ns
pessimistic (``il_valid``); its layout is run 027's in both runs.


8 Checks
========

The sign-off status of each level, with every open item and its figure, is
kept in the README and in ``signoff/pending``. Views handed over before
sign-off come from the best routed database and carry the open items listed
there. The state of each check that concerns the integrator is listed below.

====================================  ==================================================================
Check                                 State
====================================  ==================================================================
sign-off command, both levels         release runs: partition SIGNOFF PASS on run 030's layout (30
                                      passed, equal to run 027's); top SIGNOFF PASS on run 029's
                                      layout (30 passed) with the earlier scan shift constraints, which
                                      left the registers behind the divider gates untimed; with the
                                      corrected ones shift-mode hold misses by 0.066 ns at the fast
                                      corner (run 030). Run 034 (current RTL, flow of ``aabf393``):
                                      partition and top SIGNOFF PASS (30 passed each), not release
                                      runs
flat timing across both levels        run 029: met in the functional mode at the slow and fast corners
                                      (worst setup +0.031 ns, worst hold +0.032 ns); its shift-mode
                                      figures did not time the registers behind the divider gates
                                      (run 030); tables in the specification's closure section
clock tree skew, 0.6 ns               run 029: met at both corners (clk_il spread 0.493 ns slow),
                                      insertion 5.486 ns against 6.0
divided clock phase on gates          run 029: passed on the final netlists with SDF from the sign-off
                                      SPEF at the slow and fast corners (11 rst_n releases, 4 presetn
                                      alone, 4 scan exits, every divided clock edge in phase)
antennas, kit deck without diode      runs 033 and 034 (repair of ``fc29c63``): 0 markers on the top's
credit                                GDS, and 0 on the partition's own in run 033 (the flow of
                                      ``860959f``: 8 on the top's); the sign-off antenna check passes
DRC                                   the kit's main, front-end and well rules pass; its extra rules
                                      are left out for a design over 10,000 cells, and density is not
                                      checked
SRAMs in DRC                          black boxes
power and IR drop                     typical corner, estimates
RRC words after ``rst_n``             the earliest word taken is not measured
memory BIST                           not offered
====================================  ==================================================================
