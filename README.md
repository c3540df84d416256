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

<img src="runs/027_top_final.png" width="700" alt="rtx_top routed and filled: four partitions along the north edge, eight banks in two rows, the top's logic between them">

*The top of run 027, routed and filled on run 022's clock tree: the four
partitions along the north edge, the eight banks in two rows facing their
channel, the top's logic between them and the pins on the west, east and
south edges. Its routed clock nets are in `runs/027_top_clock_final.png`,
the routed partition in `runs/010_partition_final.png`.*

## Status

**Not signed off at this commit: both levels pass the sign-off command on
run 027's final layouts, but the project's strict antenna deck still fails
on the top, and one `make signoff` from an empty build folder has not been
run.** Run 027 (`runs/027_top_final.rst`) took the top built by run 026
through its polish, trim, hold and final stages at commit `44e28b3` and ran
`make THREADS=8 -j3 signoff` on both final layouts. The partition passes
the sign-off command (`SIGNOFF PASS rtx_partition: 30 passed`, and with
`--release` at commit `afcde5e`). The top's first run failed only `record`
(power 180.8 mW against run 020's recorded 165.8); after the figure was
recorded (commit `f6001c3`), the whole run on the same layout at commit
`f8de2c5` ended `SIGNOFF PASS rtx_top: 31 passed` (worst setup +0.028 ns,
slow, functional; worst hold +0.041 ns, fast). The project's own checks on
the final layouts pass, except the strict antenna deck: flat timing across
both levels in both modes at both corners, the clock tree at both corners
(clk_il spread 0.493 ns at the slow corner against 0.6, latest sink 5.487
ns against 6.0), utilization and channels, the IR drop of both levels
added, the scan shift and four-state and phase simulations, and the phase
simulation of the final netlists with their routed delays at both corners.
The kit's antenna deck without its diode credit finds 22 markers at two
gates of the top, each just over its ratio because OpenROAD's antenna check
leaves out the gate's Metal1 pin (record 027); the fix in the top's final
stage is being run (next record). The hand-off views of both levels from
these layouts pass their checks (run 028).

What changed since run 020, the last top layout that passed the sign-off
command (on its old clock tree, commit `8326cad`):
- A new clock distribution (run 022, `runs/022_top_clock_tree.rst`, the
  specification's section 10 and its review in `doc/design_review.rst`
  section 5): one clk_port gate per partition region in the RTL, a trunk and
  an H-shaped tree of equal branches to one tap under each partition's clock
  pin, chains to 700 um bins of loads, every group of sinks brought to one
  latency with pads on global-routing estimates (`flow/lib/balance.tcl`), and
  a skew stage at the fast corner. The partition's own tree got the same
  chains: its sinks now lie 0.19 ns apart at the slow corner instead of 0.39.
- Sign-off reads the kit's own standard-cell Liberty (revision 0.1.4) at
  every corner, as the flow and the flat checks do. The command's default,
  the flow platform's copy (0.1.3), gives every input pin a capacitance range
  of one value and timed run 020's top 0.112 ns better than the kit's file
  (`runs/021_flat_timing_gap.rst`). With the kit's file, the sign-off slack
  and the flat check agree to the last digit (run 027: +0.028 ns both).
- The flow repairs shift-mode hold and removal in sessions of their own
  (the top's hold, ECO and fast-corner hold stages, the partition's ECO
  stage). The top's ECO stage no longer loads two corners at once (a
  two-corner session mixes the divided clocks' latencies; record 025).
- The top's clock groups are balanced again on the routed extraction in
  the ECO stage (record 025).
- The top's final stage has a setup pass after its antenna rounds, on a
  child session's extraction: on run 027 one round took -0.076 to +0.028 ns
  (30 driver stages changed, 147 nets routed again).
- The partition's final stage reads its SPEF back, and checks each SRAM
  input with the SRAM's own antenna share (the strict deck finds nothing
  in the partition's cell on run 027's GDS).
- The outline joined the locked limits as a die-area goal; both levels'
  `lock` and `goals` checks pass.

The figures in the table come from the runs named in each row (`runs/runs.csv`,
one record per run in `runs/`). Run 027's figures come from its sign-off
reports and own checks on the final layouts of commit `44e28b3`'s flow
(record 027).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3578 | bench `+test=workload`, commit `8a974f0` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3445 | bench `+test=staggered`, commit `8a974f0` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3795 / 4000 | bench, commit `8a974f0` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | RTL: 15 resets and 4 scan exits, every gate output in phase; final netlists of run 027 with SDF from the sign-off SPEF, slow and fast: 7 probes, 11 rst_n releases, 4 presetn alone, 4 scan exits, every divided clock edge in phase | `make sim-phase`, `make sim-phase-gates` (run 027) | met |
| Setup at 115 MHz, every mode and corner | 0 ns | partition +3.064 ns; top +0.028 ns (func, slow), shift +21.659 ns; flat across both levels +0.028 ns (func slow), +3.285 (func fast), +21.661 / +25.859 (shift) | sign-off slack check, `make check-flat-timing`, run 027 | met |
| Hold, every mode and corner | 0 ns | partition +0.032 ns; top +0.041 ns (func, fast), +0.044 (shift, fast); flat +0.032 ns (func fast), +0.044 (shift fast) | same, run 027 | met |
| Insertion delay to any sink | 6.0 ns | 5.487 ns (slow), 2.455 ns (fast) | `make check-clock-tree`, final layouts, run 027 | met |
| Skew within each clock | 0.6 ns | slow: clk_il 0.493, clk_port 0.490, clk_sym 0.100, pclk 0.015 ns; fast: 0.260, 0.215, 0.036, 0.019 ns (nominal latencies; run 020: clk_il 2.942) | same, run 027 | met |
| Skew, clk_il to derived-clock registers that exchange data | 0.6 ns | slow: worst pair -0.298 ns (clk_il to clk_port); fast: -0.150 ns | same, run 027 | met on nominal latencies; the plan's derated figure is 0.71 ns (see open items) |
| Outline | die area at most 3,000,000 / 29,200,000 um2 | partition 2,994,100 um2; top 29,144,300 um2 (run 020's floorplan, unchanged) | sign-off `goals` (partition); floorplan | met |
| Utilization, partition / top | 52% / 50%, and no more than 1.5 points below | 51.8% / 49.4% | `make check-utilization`, run 027 | met |
| Channels between partitions | 40 um at most | 19.68, 20.16 and 20.16 um | `make check-utilization`, run 027 | met |
| Static IR drop per rail | 3% (1.5% per level) | partition 0.022%, top 0.076%, added 0.098% (VDD); VSS 0.085% | `make check-ir`, run 027 | met |
| Antennas, strict deck without diode credit | none | partition: 0 markers in its cell; top: 22 markers at two gates (cumulative ratios 201.78 and 201.36 against 200) | `make check-antenna-strict`, run 027 | open (cause found, fix not made) |
| Cells, partition / top's own logic | sign-off bars 48,000 / 42,000 | 22,228 / 37,729 logic cells | synthesis, commit `8a974f0` | met |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 30 of 30 and 17 of 20; top 26 of 30 and 17 of 20 | sign-off's mutants check, run 027 (commit `44e28b3`) | met |
| Coverage, lines and branches | 90% each level | partition 100% / 99.0%; top 99.7% / 99.2% | sign-off's coverage check, run 027 | met |
| Whole sign-off | SIGNOFF PASS | partition: SIGNOFF PASS, 30 checks passed (run 027, signoff 1.6d; `--release` too, commit `afcde5e`); top: SIGNOFF PASS, 31 checks passed (run 027's layout, commit `f8de2c5`, after the power figure was recorded at `f6001c3`) | `signoff run` | met |

## What is closed and what is open

Closed: the specification with its derived sizes and budgets and the clock
plan, the review tables (`doc/design_review.rst`), the Murphi models, the
RTL at full size, the self-checking bench, constraints for both levels in
both modes, sign-off on the kit's own Liberty, the cause of the gap between
the flat check and sign-off, shift-mode hold in the flow, the partition's
final report on its own SPEF, the utilization band with its bad case, the
partition-input slew rules (the polish stage's was removed, the trim
stage's works; record 025), CI, and on run 027's final layouts: the
partition's sign-off, the clock tree's skew and insertion targets at both
corners, flat timing across both levels in both modes at both corners
(with the closure tables in `doc/closure.rst`), utilization and channels,
IR drop, and the scan shift simulation of the final netlists.

Open (each stands in `signoff/pending` with its figure where it is a target):
- The top's strict-deck antenna markers (22, at the SCD input of
  `u_ingress0.head_q[1]` and at the input port net `ptm_data[61]`, record
  027): OpenROAD's antenna check, which the final stage's rounds follow,
  leaves out the gate's Metal1 pin share that the deck counts, and both
  nets lie within that share of the rule. The fix, a repair round with a
  margin for that share, is not made.
- `make signoff` from an empty build folder at one commit has not been run.
  Run 027 went on from run 026's build; by the two runs' stage times the
  top's layout alone takes about 8.5 hours at THREADS=8 on the machine they
  ran on (placement 25 minutes, routing 114, ECO 126, size-only 27, polish
  32, trim 24, hold 25, final 114), and the top's sign-off run 84 minutes
  more, over the six hours that the closure allows. Routing and the ECO
  and final stages take most of it.
- The ECO, size-only, polish and trim stages size and buffer on the
  resizer's own placement estimates, not on the extraction they read
  (record 025); each stage's figure on the extraction afterwards is the one
  that counts. The trim stage still loads both corners in one session, so
  its summary's fast-corner hold figure is not a valid one (record 027).
- The derated skew of register pairs in different regions is 0.71 ns by the
  plan's figures (specification 10.3), over 0.6 ns; the flat check measures
  nominal latencies.
- The closure tables list no pair for the forwarded clocks `ptm_clk` and
  `lane_clk`, which have no register sinks. Their skew to the port budgets'
  reference registers is timed by STA at the slow corner only so far (run
  028: `ptm_clk` -0.290 ns late, `lane_clk` -0.029 ns;
  `doc/integration.rst` section 2.2); the hand-off's constraints session
  writes it at every corner from the next views on.
- Hand-off views: both levels' views were made from run 027's final
  layouts (run 028, `runs/028_top_handoff.rst`, `make -j3 handoff-top`,
  the three corners side by side in 28 minutes); both abstracts pass the
  pin check and both levels' models pass the model check at every corner
  and mode (the top's at most 0.0224 ns optimistic, hold at `scan_in[1]`).
  They are views of a layout that still has the strict-deck markers.
  Release 1.0 is not done.
- Mutant survivors that no port shows (listed in the sign-off reports).
- The kit's extra DRC rules are left out at both levels, as the command
  does for a design over 10,000 cells; DRC density is not checked.

## RTL freeze

Two RTL changes were made after the freeze, for the clock-tree check's
report of run 020 (clk_il spread 2.942 ns against 0.6): the divider drives
one clk_port gate per partition region (commit `1b5580a`), and the register
file captures each partition's events on that partition's gate (commit
`8a974f0`). The bench and the phase simulation pass on both.

The RTL in `rtl/` was frozen as it stood at commit `a5aafd4`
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

It runs from an empty `build/` in three groups side by side, on a split of
the machine's 15 cores: the sign-off command's
`lock,design,bench,coverage,mutants` on the partition (4 threads), then the
four-state Icarus simulation and the divided-clock phase simulation with
their failing cases (`tests/sim.mk`); the same sign-off checks on the top
(5 threads); and the layout (6 threads). The layout builds the partition
through placement while the top is synthesized, places the top from the
partition's placed abstract while the partition's own flow check and its
`signoff run --early` run, and ends with `signoff run --early` on the top
(against the partition's placed models), `make check-floorplan` and the
scan shift simulation of all 4 + 17 chains on the placed netlists
(`tests/scan.mk`), side by side. It prints one PASS or FAIL line with the
time of each step and ends with a line `N passed, N failed in N s`;
`.ci/run` calls it.

The top's placement is the longest path. A copy of its stage script that
printed the time after each command, run alone on the power-grid database
of the `e632b3d` run below, spent 494 s of 578 s in global placement at 6
threads and 636 s of 707 s at 12 threads, so more threads do not shorten
it. The table below lists the measured runs, each from a fresh clone with an
empty HOME and build folder (`.ci/run`). The load average counts the CI's
own processes and the other work on the machine.

| Commit | CI structure | Result | Wall time | Top's placement stage | Load average, median of 20 s samples |
|---|---|---|---|---|---|
| `03c2297` | two groups, each step in turn, `THREADS=6` | 11 passed, 0 failed | 1091 s | 707 s | 16.6 |
| `e632b3d` | three groups, builds ahead of the checks | 11 passed, 0 failed | 988 s | 708 s | 8.2 |
| `8be4cc2` | as `e632b3d`, the partition's placement ahead of its flow check | 11 passed, 0 failed | 1166 s | 875 s | 18.4 |
| `e3b02d4` | as `8be4cc2`, with the RTL and constraints of run 022 | 11 passed, 0 failed | 1432 s | not timed | not sampled; the top's routing (8 threads) and the partition's sign-off run (4) ran beside it |
| `1de5d3f` | as `e3b02d4`, with the hand-off checks merged | 11 passed, 0 failed | 902 s | not timed | not sampled; nothing else heavy ran beside it |
| `d53fc1e` | as `1de5d3f`; the flow changes of run 025 lie after routing, outside CI | 11 passed, 0 failed | 978 s | not timed | not sampled; the top's final stage (8 threads) ran beside it |

The run of `03c2297` used a copy whose Makefile also timed each step. The
earlier figure of about 30 minutes for that structure, at commit `201e05e`,
was not seen again here.

`make -j3 signoff` builds both levels to GDS (synthesis, floorplan, power grid,
placement with scan, clock tree, at the top a skew stage at the fast
corner and hold in each mode and corner
alone, routing with antennas, an ECO stage that repairs the routed layout
on its extracted parasitics and routes what changed (at the partition once
for each mode), at the top a stage that only
sizes cells and swaps pins on the new extraction, a polish stage for slew,
load and clock-leaf slew, and a second size-only stage, fill, layout stream, the
partition's views one corner a session) and then runs the
sign-off command on the partition and on the top, the project's own flat
timing and clock-tree check, the utilization and channel check, the IR
drop of both levels added, the kit's antenna deck without its diode
credit on the top's GDS (`flow/check/antenna_strict.py`; on run 027's GDS it found 22 markers at two gates in 87 minutes; its bad case fails as it must), the scan shift simulation on
the final netlists, the four-state and phase simulations, and the phase
simulation of the final netlists at the slow and fast corners (`make
sim-phase-gates`, delays from OpenSTA's SDF on the sign-off parasitics); it
ends with `N passed, N failed`. Each step waits only for what it reads and
prints its wall time; with `-j3` the partition's sign-off runs beside the
top's layout, and the top's strict antenna deck and scan simulation beside
its sign-off. Each OpenROAD session's wall time is appended to
`build/stage_times.txt`. Every stage is redone when the content of its inputs
changes (`THREADS` is part of that content and is pinned at 8). Other
targets: `make partition`, `make top`, `make views`, `make handoff` (the
views for chip integration, described in `doc/integration.rst`, with
`make check-handoff` to compare its timing models with flat timing),
`make model` (the Murphi models, outside CI, about 10 minutes), `make
closure-tables RUN=NNN` (the specification's closure tables from the flat
run's reports), and each own check with its `*-case` target that must see
the check fail on a bad input.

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
