# Cistus-RTX

Cistus-RTX is the downstream G.inp retransmission and interleaver block of a
16-line VDSL2 central-office chip, in IHP SG13G2. PTM-TC words enter on the
west side and are steered to four identical partitions (`rtx_partition`, four
lines each), which frame DTUs, keep them in a retransmit store of two
2048x64 SRAMs, replay the DTUs that the far end reports lost, and RS-encode
them. The top (`rtx_top`) interleaves all 16 lines in eight 512x64 SRAM banks
through a lookahead bank scheduler on clk_il (115 MHz), hands one byte lane
per line to the modulator on the east side on clk_sym (clk_il / 4), and holds
the APB registers on the south side. The partitions run on clk_port
(clk_il / 2). The specification is `doc/specification.rst`, the ports and
registers are in `doc/interface.rst`.

<img src="runs/011_top_final.png" width="700" alt="rtx_top routed and filled: four partitions along the north edge, eight banks in two rows, the top's logic between them">

*The top of run 011, routed and filled: the four partitions along the north
edge, the eight banks in two rows facing their channel, the top's logic
between them and the pins on the west, east and south edges. The routed
partition is in `runs/010_partition_final.png`.*

## Status

**The partition is signed off; the block is not.** The RTL is frozen (see
below). The partition (run 015, commit `f6c7d13`, rebuilt unchanged in run
016) is routed to GDS with an ECO stage on extracted parasitics, and its
whole sign-off run ended in SIGNOFF PASS (28 checks passed, both modes,
three corners), with the same figures in both runs.

The top's first final layout of the present flow (run 017, commit
`e8ac5f8`: ECO and size-only stages after routing, three antenna rounds)
went through a whole sign-off run. Lock, design, size, structure, equiv,
bench, coverage, rtl, placement, mutants, parasitics and corners passed;
gatesim (one of 16 runs), antenna (1 net at a ratio of 204 against 200),
electrical (10 slew and 1 load pins) and slack (setup -0.069 ns on 2 of
20421 endpoints; hold met everywhere) failed. The kit's DRC decks for the
front end and the back end ended with no marker, but its well deck (tables
nwell and nbulay) was still building its connectivity on one core
about three hours later, when this status was written, and the command had
printed no verdict for drc, lvs, ir, routing, macros, crossings, grid,
power, clocks, sdc, constrained, exceptions and levels
(`runs/017_top_final_signoff.rst`). The layout held 3.87 million
`sg13g2_fill_2` cells; the final stage now fills with `sg13g2_fill_8` first
(run 019, being built).

Run 018 (commits `b20b080` to `7e9a222`) added a polish stage (slew, load
and clock-leaf repairs on the routed extraction) and a second size-only
stage before the final stage. Sign-off's checks on its final layout (not a
whole run): setup +0.007 ns and hold +0.054 ns, met at every corner and mode; clock slew, port skew and load passed; gatesim passed 16 of 16 runs with the bench of commit `ef349ff`; 1 pin over the slew limit (`antenna_partition_781/A` 2.727 ns against 2.507), fanout 9 against 8 at one clock driver (`clkbuf_2_0_0_u_interleaver.u_scheduler.gen_row[0].row_clk`, given a ninth load by the polish stage's leaf copy), and the same antenna net as run 017 (`runs/018_top_polish.rst`).

The figures below come from the runs named in each row (`runs/runs.csv`,
one record per run in `runs/`): runs 015 and 016 are the partition with its
whole sign-off run (`signoff run --record`, figures in `runs/signoff.csv`),
run 017 the top's whole sign-off run (its verdicts up to `corners`; the
rest had not been printed), run 018 sign-off's checks `gatesim, antenna,
slack, electrical, clocks` on its final layout, and the own checks of `make
signoff` on the layouts named in each row. The bench figures are the
sign-off command's bench check (commit `fbc6265`, and again in runs 013 to
017 and on commit `ef349ff`).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3578 | bench `+test=workload` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3445 | bench `+test=staggered` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3795 / 4000 | bench `+test=profiles` / `+test=nack` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | 3rd clk_il edge after 15 resets at six phases, 1st after 4 scan exits, no runt pulse | `make sim-phase`, bench `+test=reset` | met |
| Setup at 115 MHz, every mode and corner | 0 ns | partition +4.147 ns (slow, func); top -0.069 ns (slow, func; 2 of 20421 endpoints, `u_interleaver.u_scheduler.granted_q[38]` to `u_port0.command_data[7]`) on run 017's final layout, +0.007 ns on run 018's (passed); flat across both levels -0.184 ns (run 017) | sign-off runs 015 and 016 / 017 and 018 (`--only`); `make check-flat-timing` | partition met; top met on run 018's layout, not yet in a whole run |
| Hold, every mode and corner | 0 ns | partition +0.048 ns (func, fast), +0.065 ns (shift, fast), reset removal in shift +0.214 ns; top passed at every corner and mode in run 017, +0.054 ns in run 018; flat -0.058 ns at the fast corner (output `ptm_ready[8]`) and -0.015 ns (a scan input, `SCD`), run 017 | sign-off runs 015 and 016 / 017 and 018 (`--only`); `make check-flat-timing` | partition and top met at each level; flat open |
| Slew, load and fanout (kit limits) | Liberty's, fanout 8 | partition: none over, a buffer at every input port; top: 10 slew and 1 load misses at the slow corner in run 017 (worst `antenna_partition_827/A` 3.066 ns against 2.507, `offset_q[30]` 307 fF against 300), 1 slew pin (2.727 ns) and 1 fanout pin (9 against 8) in run 018, load passed; run 014: 278 and 95 | sign-off runs 015 / 017 and 018 (`--only`) | partition met; top open |
| Outline | 2:1, partitions in a row along the north | 7610.88 x 3806.46 um core | run 016 | met |
| Utilization, partition / top | 52% / 50% | 51.9% / 49.3% on the final layouts | `make check-utilization` (its script on run 017's final layout) | met |
| Channels between partitions | 40 um at most | 19.68, 20.16 and 20.16 um | `make check-utilization`, run 017 | met |
| Routing, partition / top | no router violation, layers up to TopMetal1 / TopMetal2 | 0 / 0 violations after every detailed routing of runs 015 to 018; partition passed sign-off's routing check; the top's routing check had printed no verdict in run 017 | runs 015 and 016 / 017 and 018 | partition met, top see the sign-off row |
| DRC (kit deck) and LVS | clean | partition: DRC (main rules) and LVS passed; the kit's extra rule sets not run (over 10,000 cells); top (run 017): the front-end and back-end decks ended with no marker (74 and 53 minutes), the well deck had not ended after about three hours, LVS had not started | sign-off runs 015 and 016 / 017 (logs) | partition met; top not known |
| Antennas | none | partition passed; top 1 net in runs 017 and 018 (`clknet_3_0__leaf_u_interleaver.u_port3.command_clk`, ratio 204.31 against 200 on Metal2); run 014: 2 nets | sign-off runs 015 and 016 / 017 and 018 | partition met, top open |
| Static IR drop per rail | 3% (1.5% per level) | partition 0.017% (VDD), 0.016% (VSS) with ideal supplies at its TopMetal1 pins; the top's figure and the two levels added (`make check-ir`) wait for a top sign-off report | sign-off run 015 | partition met; sum not measured |
| Insertion delay to any sink | 6.0 ns | 4.742 ns at most (slow, `u_partition3` line FIFO register through the top's clk_port tree) | `make check-clock-tree`, run 017 | met |
| Skew within each clock and clk_il to derived clocks | 0.6 ns | spread of latencies at the slow corner clk_il 2.942 ns, clk_port 1.229 ns, clk_sym 0.443 ns, pclk 0.567 ns; clk_il to clk_port -1.333 ns, clk_port to clk_il 0.890 ns, clk_il and clk_sym within 0.366 ns | `make check-clock-tree`, run 017 | open |
| Cells, partition / top's own logic | sign-off bars 48,000 / 42,000 | 22,228 / 37,605 logic cells | synthesis, runs 010 / 011 | met |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 30 of 30 and 17 of 20; top 26 of 30 and 17 of 20 | `signoff run --only mutants`, commit `fbc6265` | met |
| Coverage, lines and branches | 90% each level | partition 100% / 99.0%; top 99.7% / 99.2% | sign-off's coverage check | met |
| Scan chains | 4 a partition, 17 at the top, each shifting | 1154 / 1715 flops at most; every chain of the final netlists shifts its exact length | scan shift simulation (`make scan-sim STAGE=final`'s command) on run 017 and partition run 016 | met |
| No control output unknown after reset | none | none in 1580 samples | `make sim-fourstate` | met |
| Gate simulation | every run passes | partition 16 of 16; top 16 of 16 in run 018 with the bench of commit `ef349ff`; run 017: 15 of 16, `test=reset` from one initial state, where the bench checked lane strobes between a scan exit and the reset that must follow it | sign-off runs 015 and 016 / 018 (`--only`) and 017 | met at each level in its last run |
| Whole sign-off | SIGNOFF PASS | partition: SIGNOFF PASS, 28 checks, in runs 015 and 016; top (run 017): 12 checks passed, gatesim, antenna, electrical and slack failed, and 13 (drc, lvs, ir among them) had printed no verdict after about three hours of the well deck | sign-off runs 015, 016 / 017 | partition met; top open |

## What is closed and what is open

Closed: the specification with its derived sizes and budgets, the review
table (`doc/design_review.rst`), the Murphi models of the retransmission
protocol and the scheduler (`make model`), the RTL at full size and frozen,
the self-checking bench with coverage and both mutant bars met at both
levels, constraints for both levels in both modes, placement of both levels
with every clock met, the top's own logic within its size bar since
`STAGING_DEPTH` went to 8, the 17 top chains stitched through the
partitions' chains, the top's clock trunk and trees, the partition routed to
GDS and signed off (runs 015 and 016, SIGNOFF PASS), the top routed to GDS
without overflow or router violation (runs 014 to 018), both levels'
utilization and the channels on the final layouts (run 017), the top's
gate-level simulation (16 of 16 in run 018), the scan chains of both final
netlists shifting their exact lengths, the four-state and phase
simulations, and the insertion delay within 6.0 ns.

Open, in the order they will be worked (each stands in `signoff/pending`
with its figure):
- The top's whole sign-off run to its end. Run 017's was held by the kit's
  well deck, which after about three hours on one core was still building its
  connectivity over 3.87 million filler cells (the partition's: under five
  minutes). Run 019's final stage fills with `sg13g2_fill_8` first, and
  stops its antenna rounds when a round leaves the same nets as the one
  before; its layout and its whole sign-off run come next, then the own
  checks that read that run (IR sum, flat timing, clock tree).
- Setup at the top: run 017 -0.069 ns on 2 endpoints
  (`u_interleaver.u_scheduler.granted_q[38]` to `u_port0.command_data[7]`,
  two `sg13g2_nand4_1` stages of 1.6 to 1.7 ns on long wires and a hold
  delay cell of 0.7 ns on the path); run 018: +0.007 ns, passed (sign-off's slack check on its final layout, not yet in a whole run). Each repair stage
  judged the nets it changed on placement estimates, which were hopeful by
  0.1 to 0.6 ns once routed; the size-only stages after them recovered most
  of it.
- Slew and load at the top: run 017 10 slew pins at the antenna cells on
  partition inputs (3.066 ns at worst) and 1 load pin; run 018: 1 slew pin (`antenna_partition_781/A` 2.727 ns, after the final stage's antenna rounds) and fanout 9 against 8 at `clkbuf_2_0_0_u_interleaver.u_scheduler.gen_row[0].row_clk`, whose net took the polish stage's copy of a leaf driver; the copy's parent net needs a check of its fanout.
- The antenna on `clknet_3_0__leaf_u_interleaver.u_port3.command_clk`
  (Metal2, ratio 204.31 against 200) in runs 017 and 018: each further
  round of repair inserts a diode and leaves the ratio as it was; the net
  needs an edit of its own (a jumper to a higher layer, or its leaf split).
- The top's clock tree: latency spreads of 2.942 ns (clk_il) and 1.229 ns
  (clk_port) at the slow corner in run 017, and clk_il to clk_port skew of
  -1.333 ns, against 0.6 ns. The tree's structure is run 014's: the
  divider's counter and run flag sit at the trunk's end, the SRAM clocks
  come about 1 ns before the registers, and the four partitions' clock pins
  are reached up to 0.8 ns apart. This needs a new tree, from the clock
  tree stage on.
- The kit's antenna deck without its diode credit (`make
  check-antenna-strict`) on run 017's GDS: 50 markers at five gates,
  cumulative ratios 200.3 to 255.8 against 200, one of them the clock net
  above; not run on run 018's GDS.
- The top's own flat timing: -0.184 ns of setup and -0.058 ns of hold
  (output `ptm_ready[8]`) in run 017, where sign-off, timing the partitions
  by their views, read -0.069 ns and passed hold.
- Structure at the top: two constant read-data bits and five unread inputs
  (APB enable and write-data bits 28 to 31) are listed under `[[allow]]`
  with their reasons; the check passed on run 014's layout with them.
- The flow times the functional mode only, so shift-mode hold is seen first
  at sign-off (run 013's reset removal miss, mended by a scripted ECO edit
  in run 015).
- The partition's own final-stage report (`flow/lib/final.tcl`) does not
  read its SPEF back, so its figures are not sign-off's (run 013 read hold
  -0.406 ns where the SPEF gives +0.393 ns); the views and the top's final
  report read it.
- Mutant survivors that no port shows (listed in the sign-off reports): the
  partition's slot age bit, `il_count` without reset and the framer's early
  opening; the top's four data and three control survivors.
- The kit's extra DRC rules are left out at both levels, as the command
  does for a design over 10,000 cells.

## RTL freeze

The RTL in `rtl/` is frozen as it stands since commit `a5aafd4`
(`STAGING_DEPTH` 8, credit count 8 in the partition); the freeze is
declared in the commit that added this section. The runs of this pass called
for no further RTL change: the misses they found were fixed in the flow (tie
fanout, clock fanout, load margin, the clock stage) and in the bench (the
power-on reset before the first clock edge). Coverage meets its bar at both
levels with no exclusion (partition 100% of lines and 99.0% of branches, top
99.7% and 99.2%; 15 points in constant functions are not counted by the
command). From here an RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message.

## Building and testing

The test command is:

    make ci

It runs, from an empty `build/`, in two groups side by side: the sign-off
command's `lock,design,bench,coverage,mutants` at both levels, the
four-state Icarus simulation and the divided-clock phase simulation with
their failing cases (`tests/sim.mk`); and the partition's flow through
placement with its own flow check, `signoff run --early` at both levels (the
top against the partition's placed models), `make check-floorplan` and the
scan shift simulation of all 4 + 17 chains on the placed netlists
(`tests/scan.mk`). It ends with a line `N passed, N failed`; `.ci/run` calls
it with `THREADS=6`. At commit `01534ac` it ended with `11 passed, 0
failed` in about 33 minutes, from a fresh clone with an empty HOME and an
empty build folder, on a machine running the top's final stage and two
sign-off runs alongside. Later commits change the top's final stage (not
built by CI), the README, the run records, and the pending list only by
rows of checks that CI does not run.

`make signoff` builds both levels to GDS (synthesis, floorplan, power grid,
placement with scan, clock tree, hold at each corner alone at the top,
routing with antennas, an ECO stage that repairs the routed layout on its
extracted parasitics and routes what changed, at the top a stage that only
sizes cells and swaps pins on the new extraction, a polish stage for slew,
load and clock-leaf slew, and a second size-only stage, fill, layout stream, the
partition's views one corner a session) and then runs the
sign-off command on the partition and on the top, the project's own flat
timing and clock-tree check, the utilization and channel check, the IR
drop of both levels added, the kit's antenna deck without its diode
credit on the top's GDS (`flow/check/antenna_strict.py`; on run 017's GDS it found 50 markers at five gates, cumulative ratios 200.3 to 255.8 against 200, in about 2.5 hours; its bad case fails as it must), the scan shift simulation on
the final netlists, and the four-state and phase simulations; it ends with
`N passed, N failed`. Every stage is redone when the content of its inputs
changes (`THREADS` is part of that content and is pinned at 8). Other
targets: `make partition`, `make top`, `make views`, `make model` (the
Murphi models, outside CI, about 10 minutes), and each own check with its
`*-case` target that must see the check fail on a bad input.

The project needs these tools, all installed on the development machine:
the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the
block off), OpenROAD with OpenSTA, Yosys with its built-in read_slang,
Verilator, Icarus Verilog 13, KLayout with its Python module, the installed
OpenROAD flow scripts' IHP platform files (`$FLOW_HOME`, read where they lie
for the extraction rules and the layout stream), the IHP SG13G2 PDK in
`$PDK_ROOT`, GNU make, Python 3, and Debian's `rumur` for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/partition`, `rtl/top` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers in `rtl/common` |
| `tb/` | the top-level self-checking bench |
| `tests/` | the project's own simulations (`sim.mk`: four-state and phase; `scan.mk`: scan shift) and `cases/` with the vectors and bad inputs they read |
| `model/` | reference model, rate model, Murphi models and their findings |
| `flow/` | Yosys scripts, the Tcl flow library, per-level stage scripts, constraints, and the project's own checks (`flow/check`) |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `doc/` | specification, interface, review table, verification plan, integration notes |
| `runs/` | the run table and one record per run that decided something |
