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

<img src="runs/020_top_final.png" width="700" alt="rtx_top routed and filled: four partitions along the north edge, eight banks in two rows, the top's logic between them">

*The top of run 020, routed and filled, the last layout that passed the
sign-off command (on its old clock tree): the four partitions along the
north edge, the eight banks in two rows facing their channel, the top's
logic between them and the pins on the west, east and south edges. The
routed partition is in `runs/010_partition_final.png`.*

## Status

**Not signed off at this commit.** The build folder of runs 022 to 025 was
lost with its machine, and run 026 (`runs/026_rebuild.rst`) rebuilt both
levels from committed files at `THREADS=8`. The rebuild repeats the earlier
results: the partition passes the whole sign-off command again with run
023's figures (`SIGNOFF PASS rtx_partition: 29 passed`, setup +3.064 ns,
hold +0.032 ns), its hand-off models pass their check at every corner and
mode, and the top's ECO sessions give run 025's figures to the last digit.
The top's final stage now has a setup pass after its antenna rounds, on a
child session's extraction (commit `1594261`), for the -0.076 ns that run
025's final stage read; one round of the pass, tried on the rebuilt routed
database before the ECO stage, took its setup from -1.817 to -0.827 ns
(record 026), but the top's final stage, its whole sign-off run and the
flat checks on its final layout did not run at this commit. The last top
layout that passed the sign-off command is run 020's (`SIGNOFF PASS
rtx_top: 30 passed`, commit `8326cad`), built on the old tree, which
missed the skew target, and timed by the command's default standard-cell
Liberty, which the configuration no longer uses (see below).

What changed since run 020:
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
  (`runs/021_flat_timing_gap.rst`). With the kit's file, the partition's
  slack check and the flat check now agree to the last digit.
- The flow repairs shift-mode hold and removal in sessions of their own
  (the top's hold, ECO and fast-corner hold stages, the partition's ECO
  stage). The top's ECO stage no longer loads two corners at once (a
  two-corner session mixes the divided clocks' latencies; record 025).
- The top's clock groups are balanced again on the routed extraction in
  the ECO stage: the clk_il spread at the slow corner went from 0.739 ns on
  the routed layout to 0.485 ns (record 025).
- The partition's final stage reads its SPEF back, and checks each SRAM
  input with the SRAM's own antenna share (the strict deck found 0 markers
  in the partition's cell on a test layout, down from 22).
- The outline joined the locked limits as a die-area goal; the partition's
  `lock`, `placement` and `goals` checks pass on its current layout
  (2,994,100 um2 against 3,000,000).
- Hand-off views, the gate-level phase simulation and the closure tables
  were added or are in progress (below).

The figures in the table come from the runs named in each row (`runs/runs.csv`,
one record per run in `runs/`). Run 025's figures are from the flow's own
stage reports and probes at commits `6fc1f2c` and `4aeb294`, on the
extraction of each stage's routed layout (record 025); they are not sign-off
figures. Rows that name run 020 describe the old top layout.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3578 | bench `+test=workload`, commit `8a974f0` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3445 | bench `+test=staggered`, commit `8a974f0` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3795 / 4000 | bench, commit `8a974f0` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | RTL: 15 resets and 4 scan exits, every gate output in phase; gates: 7 probes in phase on an earlier clock tree stage netlist of this rebuild at both corners, in a scratch run with the SPEF annotation check off | `make sim-phase`, `make sim-phase-gates` | met on RTL; final netlist not yet run |
| Setup at 115 MHz, every mode and corner | 0 ns | partition +3.064 ns (runs 023 and 026, sign-off on the kit's Liberty); top +0.101 ns on the trim stage's extraction, slow corner alone (run 025, flow figure, not sign-off), and -0.076 ns on run 025's final stage after its antenna rounds (4 endpoints), for which the final stage now has a setup pass, not yet run in a final stage | sign-off slack check; stage probes | partition met; top open until sign-off |
| Hold, every mode and corner | 0 ns | partition +0.032 ns (runs 023 and 026); top +0.051 ns (fast, both modes, hold stage's extraction) and +0.067 ns (slow, trim stage), run 025, flow figures | sign-off slack check; stage reports | partition met; top open until sign-off |
| Insertion delay to any sink | 6.0 ns | 5.499 ns (slow, run 025, same database) | same | open until the final layout |
| Skew within each clock | 0.6 ns | run 025, ECO stage's first pass, routed and extracted, slow corner: clk_il 0.485, clk_port 0.406, clk_sym 0.097, pclk 0.016 ns (routed before the pads: clk_il 0.739 ns); fast corner not measured on that database | `make check-clock-tree` with that stage's netlist and SPEF | open until the final layout |
| Skew, clk_il to derived-clock registers that exchange data | 0.6 ns | run 025, same database, slow: worst pair 0.305 ns | same | open until the final layout |
| Outline | die area at most 3,000,000 / 29,200,000 um2 | partition 2,994,100 um2; top 29,144,300 um2 (run 020's floorplan, unchanged) | sign-off `goals` (partition); floorplan | met |
| Utilization, partition / top | 52% / 50%, and no more than 1.5 points below | 51.9% / 49.4% on run 020's final layouts | `make check-utilization` | met on run 020; run 022 not final |
| Channels between partitions | 40 um at most | 19.68, 20.16 and 20.16 um | `make check-utilization`, run 020 | met |
| Static IR drop per rail | 3% (1.5% per level) | partition 0.017%, top 0.067%, added 0.084% (VDD), run 020 | `make check-ir` | met on run 020 |
| Antennas, strict deck without diode credit | none | partition: 0 markers on run 023's GDS; top: not run on a new layout (run 020: two markers near the partitions' south edge) | `flow/check/antenna_strict.py`, run 023; `make check-antenna-strict` | partition met; top open |
| Cells, partition / top's own logic | sign-off bars 48,000 / 42,000 | 22,228 / 37,729 logic cells | synthesis, commit `8a974f0` | met |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 30 of 30 and 17 of 20; top 26 of 30 and 17 of 20 | `signoff run --only mutants`, commit `fbc6265` | met (not rerun since the RTL change) |
| Coverage, lines and branches | 90% each level | partition 100% / 99.0%; top 99.7% / 99.2% | sign-off's coverage check, commit `fbc6265` | met (not rerun since the RTL change) |
| Whole sign-off | SIGNOFF PASS | partition: SIGNOFF PASS, 29 checks passed and 5 not applicable (run 026, signoff 1.6d, commit `904baee`; run 023 at `a167357` gave the same figures); top: no run on run 022's tree | `signoff run` | partition met; top open |

## What is closed and what is open

Closed: the specification with its derived sizes and budgets and the clock
plan, the review tables (`doc/design_review.rst`), the Murphi models, the
RTL at full size, the self-checking bench, constraints for both levels in
both modes, a clock distribution that meets the skew and insertion targets
before routing at both corners, sign-off on the kit's own Liberty, the cause
of the gap between the flat check and sign-off, the strict antenna markers
inside the partition, shift-mode hold in the flow, the partition's final
report on its own SPEF, the utilization band with its bad case, the
partition-input slew rules (the polish stage's was removed, the trim
stage's works; record 025), and CI.

Open (each stands in `signoff/pending` with its figure where it is a target):
- The top with run 022's tree is repaired after routing (runs 025 and
  026), but its final stage with the new setup pass, its whole sign-off run
  and the flat timing, clock tree, utilization, IR and strict antenna
  checks on its final layout have not run, so the top is not signed off on
  this tree. `make signoff` from an empty build folder at one commit, which
  the closure asks for, has not been run. By run 026's stage times the
  top's layout takes about six hours at THREADS=8 before its sign-off
  (routing 114 minutes with other work beside it, ECO about 100, final
  about 80 to 110), and the top's sign-off run about 90 minutes more, over
  the six hours that the closure allows. `make -j3 signoff` now runs the
  partition's sign-off beside the top's layout and the top's antenna deck
  beside its sign-off (commit `7f56601`).
- The ECO, size-only, polish and trim stages size and buffer on the
  resizer's own placement estimates, not on the extraction they read
  (record 025); each stage's figure on the extraction afterwards is the one
  that counts.
- The skew and insertion figures are from an intermediate routed layout
  (run 025's first ECO pass, slow corner only); the flat clock check on the
  final layout decides them.
- The derated skew of register pairs in different regions is 0.71 ns by the
  plan's figures (specification 10.3), over 0.6 ns; the flat check measures
  nominal latencies.
- Flat timing across the hierarchy, now in both modes, has not been run on
  a routed layout of the new tree.
- The top's two strict-deck antenna markers near the partitions' south edge
  (run 020) have no fix yet: the partition's abstract gives its pins no
  antenna values, so the top cannot count the partition's side of those
  nets.
- Hand-off views: `make handoff` and its model check exist; the partition's
  views were made from run 023's layout and its models pass the check at
  every corner and mode (at most 0.0032 ns optimistic, 0.144 ns pessimistic,
  record 024). The top has none, since it has no final layout. Release 1.0
  is not done.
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
credit on the top's GDS (`flow/check/antenna_strict.py`; on run 020's GDS it found 38 markers at four gates in 65 minutes; its bad case fails as it must), the scan shift simulation on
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
