Run 025: the top's repairs after routing on run 022's tree
===========================================================

Run 022 routed the top on its new clock tree, but the ECO stage stopped
with GRT-0703 inside ``repair_timing``. This run finds the causes, rebuilds
the ECO stage (``flow/rtx_top/eco.tcl``, commit ``6fc1f2c``) and takes the
top from the route stage of run 022 (same database, not rebuilt) through
the ECO, size-only, polish, trim and final stages. All figures are from
OpenROAD sessions of this flow at ``THREADS=8`` unless a line says
otherwise.

One corner a session
--------------------

The ECO stage of run 022 loaded the slow and fast corners in one session.
Timing probes on the route stage's database, one corner and one mode a
session, each reading the extraction that the ECO stage had written for
that corner (sign-off's capacitance scale, 1.12 slow and 0.88 fast), read::

   mode    corner   setup      hold
   func    slow     -1.817     -0.140
   func    fast     +3.352     -0.083
   shift   slow     +21.707    -0.140
   shift   fast     +25.996    -0.052

against -1.817 / -1.748 ns in the two-corner session. The -1.748 ns came
from the divided clocks' latency, which a two-corner session takes from the
slow corner up to the divider's gate at the fast corner too (``signoff help
closing``, "Every kit"); since run 022 puts the gates at the region taps,
that part is about 3.2 ns. The ECO stage now runs four sessions, as the hold
stage does: functional mode at the slow corner (edits, slew and load,
setup, hold), then hold at the fast corner, then scan shift at the fast and
the slow corner, each on the database of the one before. The polish stage
loads the slow corner alone for the same reason.

GRT-0703 and DRT-0206
---------------------

``repair_timing`` stopped with GRT-0703 at its first buffer removal
(``UnbufferMove``): the incremental global router merges the two nets'
routes and finds no segment at the removed buffer's pin. Without
incremental routing (run 022's fourth scratch variant) the removal left a
merged net with only its own old wire, and the detailed router stopped on
it with DRT-0206. The stage now passes ``-skip_buffer_removal``, and the
nets routed again (``flow/rtx_top/eco_nets.tcl``) include every net of an
instance that was reconnected or removed, not only of new, resized or moved
ones; the size-only, polish and trim stages use the same list.

Clock groups on the routed extraction
--------------------------------------

The flat clock check (``make check-clock-tree`` with the route stage's
netlist and extraction, the partition's final netlist and SPEF) read, slow
corner::

   clk_il spread 0.739 ns (0.433 on the clock stage's estimate), clk_port 0.434 ns, latest 5.475 ns

The long distribution wires came out faster once routed and extracted
than on the global-routing estimate that balanced them (a trunk stage
0.258 ns estimated, 0.145 ns extracted), against little change on the pad
chains: the command gates of the bank region stood at 4.44 ns, the
ingress1 entries at 5.18 ns. The ECO's first session now pads each group
whose earliest sink lies more than 0.40 ns below its family's latest sink,
ancestors first, and moves no group past the latest sink (102 pads on 82
groups). On the extraction of that session's routed result the check
read, slow corner::

   clk_il 0.485 ns, clk_port 0.406 ns, clk_sym 0.097 ns, pclk 0.016 ns, latest 5.499 ns
   pairs: clk_il->clk_port -0.287, clk_port->clk_il -0.216, clk_il->clk_sym 0.286, clk_sym->clk_il -0.305 ns

The fast corner was not measured on that intermediate database.

Setup on the register read multiplexer
--------------------------------------

After ``repair_design`` and ``repair_timing`` on the extraction, the worst
paths still missed by about 1 ns (-0.999 ns in the first trial), all on the
register file's read multiplexer, from ``u_registers.read_field_q`` to
``u_registers.reg_rdata``. Its gates lie along 2.3 mm of the die (x 2800 to
5100 um, the line registers sit near their consumers), and single-strength
and-or-invert gates, which the library has in one size only, drove 350 to
380 um each (``sg13g2_a221oi_1`` 1.374 ns, ``sg13g2_a22oi_1`` 1.324 ns at
the slow corner). Each such gate on a failing path now gets a buffer beside
it that takes over its loads; 11 were placed, and the estimate of the
repaired database read +0.052 ns. The routed result read -1.119 ns on its
extraction, now at an ``sg13g2_nand4_1`` driving 141 fF (2.064 ns) and an
``sg13g2_a21oi_2`` driving 143 fF (0.770 ns) of the same multiplexer, which
had met on the estimate: 36 endpoints missed, 33 of them within 0.37 ns
(command mask and address registers of the bank ports, scheduler row
flags). The polish stage applies the same rule to gates of drive 1 or 2 on
the extraction of the size-only stage's layout.

ECO sessions
------------

``build/rtx_top/eco*/summary.txt``; "after" is the extraction of the
session's routed result::

   pass          before              repaired (estimate)   rerouted   after
   func slow     -1.817 / -0.140     +0.052 / +0.050       3630       -1.119 / -0.012
   func fast     +3.333 / -0.079     +3.333 / +0.050       1235       +3.332 / +0.004
   shift fast    +25.836 / +0.004    +25.836 / +0.050      98         +25.836 / +0.004
   shift slow    +21.639 / -0.001    +21.639 / +0.067      12         +21.639 / +0.067

The four sessions took 56 minutes (22:24 to 23:20). Hold in the fast
functional session came out at +0.004 ns once routed (+0.050 on the
estimate), at ``u_interleaver.u_port7.command_write`` to ``read_issued``.

Size-only, polish and trim
--------------------------

``build/rtx_top/{resize,polish,trim}/summary.txt``, setup / hold at the slow
corner on the extraction of each stage's routed result (the size-only and
trim stages load both corners, and their hold figure is the mixed
divided-clock one, not shown)::

   stage      before     repaired (estimate)   rerouted   after
   resize     -1.098     -0.046                309        -0.235
   polish     -0.235     +0.103                3089       -0.081 / +0.067
   trim       -0.081     +0.120                21         -0.089 (two corners loaded, see below)

Probes of the trim stage's database, one mode and corner a session on the
trim stage's own extraction (scratch scripts, not committed)::

   mode    corner   setup      hold
   func    slow     +0.101     +0.067
   func    fast     +3.414     -0.030
   shift   slow     +21.614    +0.067
   shift   fast     +25.956    +0.010

The trim stage's own -0.089 ns is a path from ``scan_in[2]`` into
``u_partition0`` whose clk_port capture latency read 1.540 ns in the
two-corner session, the fast corner's figure; the same layout, slow corner
alone, reads +0.101 ns everywhere. The fast-corner hold miss was new: the
polish stage (slow corner alone) and the trim stage (sizing) sped up data
paths into the SRAMs (``u_interleaver.u_bank7.u_ram/A_MEN`` from
``u_port7.command_valid`` -0.030 ns, two ``A_DIN`` pins -0.005 ns) and
nothing after them repaired hold at the fast corner. A hold stage at the
fast corner, one mode a session, now stands between the trim and final
stages (``flow/rtx_top/hold_fix.tcl``).

The resizer times its repairs on its own estimates
--------------------------------------------------

The first version of that hold stage estimated every net from placement,
read the extraction over it and ran ``repair_timing -hold``. Its scan
shift pass read +0.004 ns before the repair, +0.050 ns after it with no
cell changed (no net to route again), and -0.056 ns on the extraction of
the same, unchanged layout (``u_port7.command_write`` to ``read_issued``:
the flop's clock-to-output 0.166 ns in the first figure, 0.122 ns in the
last; the two SPEF files differ in rounding only). ``repair_timing`` had
timed the design on its own placement estimates, not on the SPEF that was
read. This explains the gap between "repaired" and "after" in every stage
above. The hold stage now times on the extraction alone and puts an
``sg13g2_dlygate4sd2_1`` ahead of each endpoint below 0.05 ns; the ECO,
size-only, polish and trim stages still size and buffer on the resizer's
estimates, and each stage's "after" figure, on the extraction, is the one
that counts.

Partition-input slew rules (closure issue, smaller items)
---------------------------------------------------------

Neither rule fires at its own bound (85% of 2.507 ns) on this layout. Both
were run in scratch folders with ``PARTITION_SLEW_BOUND=1.5`` on the same
inputs as the main stages, and the slew at each pin that the rule named was
read on the extraction of the trial's routed result against the main
stage's (slow corner, ``make``-independent scratch sessions):

* trim (the driving buffer of each partition-input net over the bound is
  upsized): the rule fired on 30 pins, upsized 29 drivers (one pin is
  driven by a partition output and was left), and the slew fell on all 29,
  for example ``antenna_partition_141/A`` 1.742 -> 0.887 ns,
  ``antenna_partition_785/A`` 1.960 -> 1.691 ns, least at
  ``antenna_partition_202/A`` 1.889 -> 1.880 ns. The rule works.
* polish (a buffer beside the driver after ``repair_design``): the rule
  fired on 18 pins of 17 nets; against the main polish stage's layout the
  slew fell on 9 pins (``antenna_partition_147/A`` 1.911 -> 0.173 ns) and
  rose on 7 (``antenna_partition_781/A`` 1.608 -> 2.122 ns,
  ``antenna_partition_177/A`` 1.875 -> 1.899 ns). A buffer beside a driver
  that is itself a buffer leaves the long wire as it was, so the rule does
  not do what it was written for. It stays in the polish stage for this
  run (it fired on nothing) and is to be removed at the next change of
  that stage; listed as open.

Hold stage at the fast corner
-----------------------------

``build/rtx_top/hold_fix*/summary.txt`` (extraction alone)::

   pass          before     delay cells   rerouted   after
   func fast     -0.010     24            949        +0.051
   shift fast    +0.051     0             0          +0.051

24 ``sg13g2_dlygate4sd2_1`` went ahead of SRAM data and enable inputs and
one flop (``u_port7.read_issued``). A scratch session on the stage's
database, slow corner, functional mode, on its own extraction, read setup
+0.101 ns and hold +0.067 ns, as on the trim stage's.

``runs/025_top_hold_fix.png`` is that layout (routed, before fill).
