Run 029: the top's final stage with the near-rule antenna repair
=================================================================

Run 027's final layout passed the sign-off command but not the kit's
antenna deck without its diode credit (``make check-antenna-strict``): 22
markers at two gates, ``u_ingress0.head_q[1]/SCD`` on ``head_data[6]``
(201.78 against 200) and ``hold31472/A`` on the port net ``ptm_data[61]``
(201.36). OpenROAD's ``check_antennas`` read 199.33 and 196.62 on those
nets: it counts the routed wire from the first via up and leaves out the
Metal1 shape of the gate's own pin, which the deck adds to every layer
above it (record 027). The final stage's antenna rounds repair only what
``check_antennas`` finds over 200, so neither net got a diode.

Run 029 reran the top's final stage from run 027's hold-fix database with
``flow/rtx_top/antenna.tcl`` (commit ``d181db9``; the stage ran at
``188b51c`` on the branch merged into the main line as ``9a56471``), in a
second build folder whose earlier stages are hard links of the main one
(their input hashes equal, so only the final stage ran):
``make THREADS=8 rtx_top-final``, 11,448 s beside the sign-off and
hand-off runs of run 027's layout (run 027's final stage took 6,818 s).

The repair
----------

Every signal or clock net that ``check_antennas`` finds at or over 90% of
the cumulative rule, and that holds no diode yet, gets one
``sg13g2_antennanp`` beside the first gate the report lists, and is routed
again; the macro inputs are repaired from 90% in the same way. To find the
nets, each metal layer's cumulative area ratio is scaled to 90% for one
``check_antennas`` run and put back at once; the stage fails if a ratio
does not read its old value afterwards. The repair runs after the antenna
rounds, ahead of the setup pass so that the pass sizes for the diodes'
load, and again after it for the nets the pass routed again.

A scratch session on run 027's final database without its fillers, before
the stage ran, found 44 nets at or over 90% with both of the strict deck's
nets among them, and after the 44 diodes and routing, 3 nets over the
kit's rule itself: rerouting a net made it worse at a layer below its new
diode. The stage therefore checks the kit's rule again after each repair
(two rounds of the usual repair).

In the stage (``build/rtx_top/final/antenna_near*.txt`` and ``.rpt``)::

   before the setup pass: 44 nets at or over 90%, 43 of them without a diode, 43 diodes
     (antenna_near_14 on head_data[6] at u_ingress0.head_q[1]/SCD,
      antenna_near_26 on ptm_data[61] at hold31472/A)
   kit's rule after routing them: round 1 2 nets (head_data[1], net21658), round 2 0
   after the setup pass: 5 nets at or over 90%, 0 of them without a diode
   antenna: 0 nets without a diode at or over 90.0% of the rule
   final check_antennas: 0 nets; macro inputs with the macro's share: 0

Setup pass and timing
---------------------

``build/rtx_top/final/setup_fix.txt``::

   round 1: setup -0.079 ns before
   round 1: 42 driver stages on the failing paths, 23 changed
   round 1: nets routed again: 126
   round 2: setup 0.031 ns before

(run 027: -0.076 ns, 30 changed, 147 nets, then +0.028 ns.) The stage's
own report on its extraction: setup +0.031 ns, hold +0.056 ns at the slow
corner.

Layout: ``runs/029_top_final.png`` (the same floorplan and clock tree as run
027).

Checks on this layout
---------------------

All from the second build folder, at commit ``188b51c`` (the flow equal
to the main line's ``9a56471``), beside each other.

Flat timing across both levels (``make check-flat-timing``, sign-off's
netlists and SPEF of this run's release run, the partition's of run 027)::

   mode   corner  setup      hold      result
   func   slow    +0.031     +0.056    PASS
   func   fast    +3.304     +0.032    PASS
   shift  slow    +21.354    +0.056    PASS
   shift  fast    +25.782    +0.045    PASS

Clock tree (``make check-clock-tree``), nominal latencies::

   slow: clk_il spread 0.493, clk_port 0.490, clk_sym 0.100, pclk 0.015 ns;
         latest sink 5.486 ns; pairs -0.298 / -0.219 / +0.279 / -0.243 ns    RESULT PASS
   fast: clk_il 0.259, clk_port 0.215, clk_sym 0.036, pclk 0.019 ns;
         latest sink 2.454 ns; pairs -0.150 / -0.143 / +0.093 / -0.079 ns    RESULT PASS

Utilization (``make check-utilization``): partition 51.8%, top 49.4%,
channels 19.68, 20.16 and 20.16 um, both PASS.

Hand-off views (``make THREADS=8 -j3 handoff-top``, manifests at commit
``188b51c``, 19:01 to 19:40) and their checks: both abstracts pass the pin
check (402 and 227 pins, none off its side), and the model check passes at
every level, corner and mode. The top's largest differences, model less
flat (ns)::

   mode   corner  setup optimism         hold optimism         pessimism
   func   slow    0.0026 apb_wdata[27]   0.0209 scan_in[1]     0.3686 ptm_ready[9]
   shift  slow    0.0025 apb_wdata[17]   0.0088 rst_n          0.3362 scan_out[7]
   func   typ     0.0021 apb_addr[7]     0.0175 scan_in[2]     0.2558 ptm_ready[15]
   shift  typ     0.0021 apb_wdata[6]    0.0084 rst_n          0.2373 scan_out[2]
   func   fast    0.0017 apb_wdata[22]   0.0131 scan_in[2]     0.1922 ptm_ready[14]
   shift  fast    0.0017 apb_wdata[23]   0.0076 rst_n          0.1891 scan_out[13]
   forwarded clock latency, func: within 0.0009 ns (lane_clk) at every corner

Forwarded clocks at their pins against the port registers' reference of the
clock each forwards, functional mode, nominal (``build/handoff/work/rtx_top/
rtx_top_func_*.forwarded``), pin less reference, early / late (ns)::

   corner  ptm_clk (clk_port)    lane_clk (clk_sym)
   slow    -0.247 / -0.290       -0.007 / -0.029
   typ     -0.190 / -0.217       -0.025 / -0.040
   fast    -0.140 / -0.164       -0.024 / -0.036

In scan shift the forwarded clocks are held, and the file's shift-mode
lines are not figures: they read an arrival of 0.0 at the pin against a
clk_il register. The constraints session does not yet tell a held clock
from one that arrives (a weakness of the output, listed here; the views
and the model check are not affected).

Scan shift on the final netlists (``make scan-sim-final``): 4 partition
chains in 1250 shift cycles and 17 top chains in 1811, every chain at its
expected length, 0 failed (``SCAN SIM PASS``).

Divided clocks in phase on the final netlists with SDF from the release
run's SPEF (``make sim-phase-gates-final``), slow and fast corners, each::

   PHASE PASS: 7 probes, 11 rst_n releases, 4 presetn alone, 4 scan exits, every divided clock edge in phase, no runt pulse

IR drop of both levels added (``make check-ir``, the release run's
report): VDD 0.022% + 0.076% = 0.098%, VSS 0.085%, limit 3.0%, PASS.

Strict antenna deck (``make check-antenna-strict`` on this run's GDS, 19:01
to 20:49)::

   markers by rule (build/checks/antenna_strict/antenna.lyrdb)
     all                           0
   RESULT PASS antenna_strict

(run 027: 22 markers at the two gates above.)

Sign-off, release run of the top on this layout (``signoff run -j 8
signoff/rtx_top.toml --release --out build/signoff/rtx_top``, 6401 s)::

   PASS  antenna      1 of 1 items passed, 698 s
   PASS  slack        42 of 42 items passed, 1938 s
   PASS  ir           2 of 2 items passed, 3641 s
   PASS  routing      6 of 6 items passed, 4027 s
   PASS  lvs          11 of 11 items passed, 4826 s
   PASS  drc          3 of 3 items passed, 6401 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=1.1314e+06 wire_length_um=6.7158e+06 power_mw=180.8 period_ns=8.695
            setup_slack_ns=0.031419 hold_slack_ns=0.044672 ...
   SIGNOFF PASS rtx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` was not applicable here only because the second checkout lies
where the locked files it is compared with are not beside it (the command
said that nothing was compared); its ``signoff/`` folder is equal to the main
line's, where ``signoff run signoff/rtx_top.toml --only lock`` and the same
for the partition pass (2 of 2 items each). The partition's layout is run
027's, whose release run passed (record 027).

Not rerun on this layout: the four-state and RTL phase simulations, whose
inputs (RTL and benches) did not change since run 027, where they passed.

Before and after
----------------

=====================================  ====================  ====================
Measure                                Run 027               Run 029
=====================================  ====================  ====================
strict antenna markers                 22 (two gates)        0
nets given a diode near the rule       0                     43
setup, sign-off (func slow)            +0.028 ns             +0.031 ns
hold, sign-off (fast)                  +0.041 ns             +0.045 ns
clk_il spread, slow / fast             0.493 / 0.260 ns      0.493 / 0.259 ns
latest sink, slow                      5.487 ns              5.486 ns
power (sign-off)                       180.8 mW              180.8 mW
wire length                            6.7177e6 um           6.7158e6 um
final stage wall time                  6818 s                11448 s (loaded)
=====================================  ====================  ====================

What this run does not show
---------------------------

- One ``make signoff`` from an empty build folder: this run went on from
  run 026's and 027's stages (hard links), as those did from each other.
- The final stage's wall time was taken on a loaded machine (load average
  up to 30 on 15 cores), so it does not stand for the stage's own time.
- A diode is placed beside each near-rule gate by the 90% criterion alone,
  without the deck's own figure for each net; nets under 90% that the deck
  would still flag are not excluded by reasoning, only by this run's 0
  markers.
