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

<img src="runs/034_top_final.png" width="700" alt="rtx_top routed and filled: four partitions along the north edge, eight banks in two rows, the top's logic between them">

*The top of run 034 (current RTL, flow of `aabf393`), routed and filled:
the four partitions along the north edge, the eight banks in two rows
facing their channel, the top's logic between them and the pins on the
west, east and south edges. The routed partition of run 033, which run
034 rebuilt to the same figures, is in `runs/033_partition_final.png`.*

## Status

**Both levels pass the sign-off command on the layouts of run 034; the
release is not declared.** At commit `860959f`, `make -j3 signoff` from a
clean checkout ended `10 passed, 1 failed` (the kit's antenna deck without
its diode credit found 8 markers on the top's GDS). Commit `fc29c63`
repairs antennas by gate pin at both levels (`flow/lib/antenna.tcl`) and
puts a diode behind each partition input port; run 033, `make -j3
signoff` from an empty build folder with it, passed the strict deck and
left the top's electrical check failing at two `sg13g2_buf_1` drivers of
partition inputs (308.9 and 304.7 fF against 300 fF). Commit `aabf393`
makes each setup-fix round of the top's final stage also resize the
outputs over their capacitance limit on its extraction. Run 034
(`runs/034_capacitance_in_final.rst`) is run 033's build folder brought to
`aabf393` by `make rtx_top-final`, which ran the partition's final stage
and views and the top from its ECO stage on again from the committed
files, followed by each step of `make signoff` run one by one
(`make STEP SIGNOFF_BUILT=1`), the top's sign-off run with `--record`:

- `SIGNOFF PASS rtx_partition: 30 passed` (setup +3.8981 ns, hold
  +0.037654 ns) and `SIGNOFF PASS rtx_top: 30 passed` (setup +0.047958
  ns, hold +0.027372 ns; the electrical check passes with the two drivers
  now `sg13g2_buf_2`; record not applicable in a recording run, which
  renewed the top's figures in `runs/signoff.csv`, among them
  `timed_endpoints` 46,413, last recorded in run 020);
- the strict antenna deck finds 0 markers on the top's GDS;
- flat timing across both levels, the clock tree, utilization, IR drop
  (VDD 0.102% over both levels), scan shift and the four-state and
  divided-clock phase simulations, of the RTL and of the final netlists,
  pass.

One `make signoff` that passes every step from an empty build folder at
one commit has not yet run (see open items).

The table's figures come from the runs named in each row (`runs/runs.csv`,
one record per run in `runs/`). Runs 020 to 031 were built from the RTL
before commit `1bbe8d8` (a line flooded with RRC words stopped framing;
record 032); runs 032 to 034 from the current RTL. The last top layout
with a figure on record for every check is run 029's (commit `188b51c`, flow equal to
`9a56471`): `signoff run --release` passed there with the earlier scan
shift constraints, which left the registers behind the divider gates
untimed (record 030).


| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3578 | bench `+test=workload`, commit `e639e94` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3445 | bench `+test=staggered`, commit `e639e94` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3795 / 4000 | bench, commit `e639e94` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | RTL: 15 resets and 4 scan exits, every gate output in phase; final netlists of run 029 with SDF from the sign-off SPEF, slow and fast: 7 probes, 11 rst_n releases, 4 presetn alone, 4 scan exits, every divided clock edge in phase | `make sim-phase`, `make sim-phase-gates` (run 029) | met |
| Setup at 115 MHz, every mode and corner | 0 ns | partition +3.8981 ns; top +0.047958 ns (func, slow); flat across both levels +0.048 ns (func slow), +3.391 (func fast), +17.704 / +24.352 (shift slow / fast) | sign-off slack check, `make check-flat-timing`, run 034 | met |
| Hold, every mode and corner | 0 ns | partition +0.037654 ns; top +0.027372 ns; flat +0.027 ns (func fast), +0.028 ns (shift fast) | sign-off slack check, `make check-flat-timing`, run 034 | met |
| Insertion delay to any sink | 6.0 ns | 5.497 ns (slow), 2.509 ns (fast) | `make check-clock-tree`, final layouts, run 034 | met |
| Skew within each clock | 0.6 ns | slow: clk_il 0.424, clk_port 0.418, clk_sym 0.085, pclk 0.144 ns; fast: 0.313, 0.185, 0.049, 0.071 ns (nominal latencies) | same, run 034 | met |
| Skew, clk_il to derived-clock registers that exchange data | 0.6 ns | slow: worst pair -0.339 ns (clk_sym to clk_il); fast: -0.158 ns | same, run 034 | met on nominal latencies; the plan's derated figure is 0.71 ns (see open items) |
| Outline | die area at most 3,000,000 / 29,200,000 um2 | partition 2,994,921 um2; top 29,147,955 um2 (7627.2 x 3821.58 um) | sign-off `goals` and `die_area_um2`, run 034 | met |
| Utilization, partition / top | 52% / 50%, and no more than 1.5 points below | 51.8% / 49.4% | `make check-utilization`, run 034 | met |
| Channels between partitions | 40 um at most | 19.68, 20.16 and 20.16 um | `make check-utilization`, run 034 | met |
| Static IR drop per rail | 3% (1.5% per level) | partition 0.018%, top 0.084%, added 0.102% (VDD); VSS 0.087% | `make check-ir` on both sign-off runs' reports, run 034 | met |
| Antennas, strict deck without diode credit | none | 0 markers on the top's GDS with the partition's cell in it (run 034, and run 033 with the flow of `fc29c63`), and 0 on the partition's own (run 033; run 034 rebuilt it to the same figures); 8 on the top's with the flow of `860959f` | `make check-antenna-strict`, run 034; `flow/check/antenna_strict.py` on the partition's GDS, run 033 | met |
| Cells, partition / top's own logic | sign-off bars 48,000 / 42,000 | 22,334 / 37,729 logic cells | synthesis, run 032 | met |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 30 of 30 and 18 of 20 (run 032's sign-off run); top 27 of 30 and 19 of 20 (`--only lock,design,bench,coverage,mutants` on the bench of the commit that holds this README) | sign-off's mutants check, RTL of `1bbe8d8` | met |
| Coverage, lines and branches | 90% each level | partition 100% / 99.0%; top 99.7% / 99.2% | sign-off's coverage check, run 027 | met |
| Whole sign-off | SIGNOFF PASS | partition: SIGNOFF PASS, 30 passed; top: SIGNOFF PASS, 30 passed (record not applicable: the run recorded the top's figures); both on run 034's layouts, not release runs; signoff 1.6d | `signoff run` (the steps `signoff-partition` and `signoff-top` of `make signoff`), run 034 | met on run 034's layouts; the release runs are open |

## What is closed and what is open

The layout figures here are those of runs 027 to 034 (records in
`runs/`), runs 027 to 031 on the RTL before `1bbe8d8`; the docs and
records stand at the commit that holds this README, and the top's final
layout of run 029 was built at `188b51c`, whose flow is the main line's
from `9a56471` on.

Closed: the specification with its derived sizes and budgets and the clock
plan, the review tables (`doc/design_review.rst`), the Murphi models, the
RTL at full size, the self-checking bench, constraints for both levels in
both modes (the top's scan shift corrected in run 030), sign-off on the kit's own Liberty, the cause of the gap between
the flat check and sign-off, shift-mode hold in the flow, the partition's
final report on its own SPEF, the utilization band with its bad case, the
partition-input slew rules (the polish stage's was removed, the trim
stage's works; record 025), CI, the release runs of the sign-off command at
both levels, and on the final layouts (run 029's top, run 027's
partition): the clock tree's skew and insertion targets at both corners,
flat timing across both levels in the functional mode at both corners (with the
closure tables in `doc/closure.rst`, made from run 029's reports),
utilization and channels, IR drop, the scan shift
and divided-clock phase simulations of the final netlists, and the
hand-off views with their pin and model checks (their scan shift models
and constraints carry the gap of run 030). On run 034's layouts (current
RTL and flow of `aabf393`): the sign-off runs of both levels (SIGNOFF
PASS, 30 passed each, not release runs), the strict antenna deck on the
top's GDS (and on the partition's own in run 033, which run 034 rebuilt to
the same figures), flat timing across both levels in both modes at both
corners, the clock tree, utilization, IR drop, scan shift and the
divided-clock phase simulations of the final netlists.
`signoff/pending` is empty.

Open (each is written down here with its reason):
- The top with the RTL of `1bbe8d8`: its release run, `make handoff` for
  the top and the closure tables have not run on a final layout of the
  current RTL (run 034's sign-off runs are not release runs). The sign-off passes of runs 020 to 029, the shift-mode rows
  of the closure tables (`doc/closure.rst`, run 029) and the shift-mode
  hand-off views of runs 028 and 029 were made with the earlier shift
  constraints, which did not time the registers behind the divider gates
  (run 030).
- `make signoff` from an empty build folder at one commit has not yet
  passed every step. At `860959f` the strict antenna deck failed; in run
  033 (flow of `fc29c63`) the top's electrical check failed (and the
  partition's record, since renewed, and the top's run in the make, killed
  for memory beside a second run). Run 034 passed every step of `make
  signoff` on a build folder that `make rtx_top-final` brought from run
  033's to `aabf393` (the partition's final stage and views and the top
  from its ECO stage on rebuilt from the committed files), each step run
  by hand with `SIGNOFF_BUILT=1` and the top's sign-off run with
  `--record`; it is not one `make signoff` from an empty build folder.
  From an empty folder the make takes about 5 hours (run 033: 10:32 to
  15:36); the top's sign-off run holds 14 GB and the strict deck 6 GB, so
  no third heavy run may go beside them on a 47 GB machine.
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
  reference registers is timed by STA in the hand-off's constraints
  sessions at every corner (run 029: `ptm_clk` up to -0.290 ns, `lane_clk`
  up to -0.040 ns; `doc/integration.rst` section 2.2). The shift-mode
  lines of runs 028 and 029 read 0.0 because the timer held the clocks
  (run 030); the output now stops where the master clock does not reach
  the port.
- The near-rule antenna repair stands in for the strict deck inside the
  flow: it reads OpenROAD's `check_antennas`, which leaves out the gate
  pin's own Metal1 shape that the deck adds (under 5 against 200 in the
  kit's cells), so it works at 90% of each rule. Only the strict deck
  itself judges the result (run 034: 0 markers on the top's GDS; run 033:
  0 on the partition's own).
- Mutant survivors: partition 91 (equivalent) and 106 (an outcome that
  the interface leaves free), top 6, 7, 12 and 91 (undone before
  anything reads them), each with its reason in `doc/verification.rst`
  section 3.1. The bench's SID-expiry lines test the expiry compare of one
  slot per line, so a later draw that hits another slot's compare may
  survive. The partition's reset bench, which catches `il_count`
  without reset, runs as an extra bench, which the command does not count
  in a release run.
- The kit's extra DRC rules are left out at both levels, as the command
  does for a design over 10,000 cells; DRC density is not checked.

## Release

Release 1.0 is not declared. Its terms are one `make signoff` from an
empty build folder and `make handoff`, both at one commit, and CI passing
from a fresh clone with an empty HOME. `make -j3 signoff` at `860959f`
ended with the strict antenna deck failing (8 markers on the top's GDS);
run 033 (`fc29c63`) with the top's electrical check failing. At
`aabf393` every step of `make signoff` passed in run 034, run step by step
on a build brought up from run 033's, not in one make from an empty
folder. The partition's layout changed with the antenna repair (input-port
and near-rule diodes), so the partition's release run and hand-off views
of run 032 no longer stand for the current flow. Open for the release: a
`make signoff` from an empty build folder that passes every step at one
commit, the release runs of both levels on its layouts, `make handoff`,
and CI at the release commit.

## RTL freeze

Two RTL changes were made after the freeze, for the clock-tree check's
report of run 020 (clk_il spread 2.942 ns against 0.6): the divider drives
one clk_port gate per partition region (commit `1b5580a`), and the register
file captures each partition's events on that partition's gate (commit
`8a974f0`). The bench and the phase simulation pass on both.
A third, commit `1bbe8d8`, follows a failing test: with RRC words for one
line at every lane_clk edge the line stopped framing (the bench runs
`flood` of the top and of the partition, which fail on the RTL before it).
The framer no longer waits for a cycle without an RRC word to open a DTU,
and the RRC decoder ignores the slot that the framer takes in the same
cycle.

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
| `5394714` | as `1de5d3f`; the final stage's capacitance rounds lie after routing, outside CI | 11 passed, 0 failed | 1191 s | not timed | not sampled; nothing else heavy ran beside it |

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
load and clock-leaf slew, a second size-only stage, and a final stage
whose rounds on its extraction mend setup and the outputs over their
capacitance limit and repair antennas, fill, layout stream, the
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
