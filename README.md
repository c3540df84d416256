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

**Not signed off.** The RTL is frozen (see below). The
partition has been taken to GDS and through a sign-off run of every check
(run 010); its misses are known and their fixes are in the flow, and the
rebuilt partition (run 012) was signed off once more. The
top is placed with its 17 scan chains, has its clock trunk and trees, hold
repair, and is routed to GDS with no router violation and positive setup
slack at the slow corner on extracted parasitics (run 011); its whole
sign-off run was stopped with the session, part-way. Open items
are below and in `signoff/pending`.

The figures below come from the runs named in each row (`runs/runs.csv`,
one record per run in `runs/`): run 010 is the partition at commit
`97fa8c6` with its whole sign-off run, run 011 the top at commit
`20d631e`, run 012 the partition rebuilt with the route stage's repairs
at the same commit. The bench figures are the sign-off command's bench check at
commit `fbc6265`.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3578 | bench `+test=workload` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3445 | bench `+test=staggered` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3795 / 4000 | bench `+test=profiles` / `+test=nack` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | 3rd clk_il edge after 15 resets at six phases, 1st after 4 scan exits, no runt pulse | `make sim-phase`, bench `+test=reset` | met |
| Setup at 115 MHz, every mode and corner | 0 ns | partition +3.760 ns (slow, func); top +1.138 ns (slow, func, extracted, partitions by their post-tree models) | sign-off run 010; run 011's final report | partition met; top not signed off |
| Hold, every mode and corner | 0 ns | partition -0.027 ns (fast, run 010) and -0.103 ns (slow, SRAM data input, run 012); top -0.937 ns at the slow corner (divider's run flag into the staging), its hold stage repairs at the fast corner only | sign-off runs 010 and 012; run 011's final report | open |
| Slew, load and fanout (kit limits) | Liberty's, fanout 8 | partition run 010: 3261 RESET_B pins at 52 ns behind one tie cell, SRAM outputs at 90 fF, 4 clock nets at 16; run 012: slew and fanout met, one SRAM output still at 88.5 fF, `scan_in[3]` without a port buffer | sign-off runs 010 and 012 | open |
| Outline | 2:1, partitions in a row along the north | 7535 x 3769 um core | run 011 | met |
| Utilization, partition / top | 52% / 50% | 51.9% (run 010), 52.8% with one tie cell a load (run 012) / 50.2% (after hold, run 011) | stage reports at global route and hold | both over; own check on final layouts not run |
| Channels between partitions | 40 um at most | 20.16 um | `make check-floorplan`, run 011 | met |
| Routing, partition / top | no router violation, layers up to TopMetal1 / TopMetal2 | 0 / 0 violations after detailed routing; partition also passed sign-off's routing check | runs 010 / 011 | partition met, top not signed off |
| DRC (kit deck) and LVS | clean | partition: DRC (main rules) and LVS passed in run 012; in run 010 four of the six extra rule sets were clean and two unfinished after 106 minutes | sign-off runs 010, 012 | partition met; top not run |
| Antennas | none | partition passed; top one net left after its final stage's round | sign-off run 010; run 011 | partition met, top open |
| Static IR drop per rail | 3% (1.5% per level) | partition passed sign-off's ir check | sign-off run 010 | partition met; the two levels added not measured |
| Insertion delay to any sink | 6.0 ns | about 5.3 ns at the top's clk_port registers, partition pins 3.3 ns plus the partition's 1.83 ns (placement parasitics) | run 011 | open (the flat check needs the top's sign-off run) |
| Skew within each clock and clk_il to derived clocks | 0.6 ns | gated and free registers' means aligned per tree; spread not measured flat | run 011 | open |
| Cells, partition / top's own logic | sign-off bars 48,000 / 42,000 | 22,228 / 37,605 logic cells | synthesis, runs 010 / 011 | met |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 30 of 30 and 17 of 20; top 26 of 30 and 17 of 20 | `signoff run --only mutants`, commit `fbc6265` | met |
| Coverage, lines and branches | 90% each level | partition 100% / 99.0%; top 99.7% / 99.2% | sign-off's coverage check | met |
| Scan chains | 4 a partition, 17 at the top, each shifting | 1154 / 1715 flops at most; every chain shifts its exact length | `make scan-sim` on the placed netlists | met at placement; final netlists not run |
| No control output unknown after reset | none | none in 1580 samples | `make sim-fourstate` | met |
| Gate simulation | every run passes | partition 16 of 16 after the bench's power-on reset was fixed; top not run | `signoff run --only gatesim` on run 010 | partition met |
| Whole sign-off | SIGNOFF PASS | partition run 012: SIGNOFF FAIL, 18 checks passed (DRC, LVS, routing, antenna, clocks, mutants among them), electrical and slack open, seven checks blocked by the split nets' name clash; top: stopped after 7 checks passed and antenna failed | runs 010, 012 / 011 | open |

## What is closed and what is open

Closed: the specification with its derived sizes and budgets, the review
table (`doc/design_review.rst`), the Murphi models of the retransmission
protocol and the scheduler (`make model`), the RTL at full size and frozen,
the self-checking bench with coverage and both mutant bars met at both
levels, constraints for both levels in both modes, placement of both levels
with every clock met, the top's own logic within its size bar since
`STAGING_DEPTH` went to 8, the 17 top chains stitched through the
partitions' chains, the top's clock trunk and trees, the partition routed to
GDS with LVS, antennas, routing, IR, power and every setup item passing at
sign-off, and the top routed without overflow or router violation.

Open, in the order they will be worked:
- The partition after its rebuild (run 012, whole sign-off run: 18 checks
  passed, DRC and LVS among them): the tie slew and clock fanout are gone.
  The script that splits wide clock nets named each new net like its
  buffer, so the final netlist did not load and seven checks that read it
  could not run; `flow/lib/pre_route.tcl` now names them apart, and the
  route stage is the next rerun, at both levels. Left after that: one SRAM
  output at 88.5 fF, `scan_in[3]` without a port buffer, hold misses of up
  to 0.103 ns (slow corner, SRAM data inputs) for an ECO on the routed
  database with extracted parasitics, and 52.8% utilization against 52%
  (one tie cell a load; up to 8 loads can share one).
- The top's whole sign-off run: it was stopped with the session after size,
  design, bench, coverage, placement, mutants and grid had passed and
  antenna had failed on the one net left after the final stage; its 10
  split clock nets carry the same name clash. Then the project's flat
  timing, clock-tree, utilization and IR scripts and the scan shift
  simulation on the final netlists (`make signoff`).
- The top's hold at the slow corner (-0.937 ns from the divider's run flag
  and counter on the trunk's end): the hold stage needs a second session at
  the slow corner. Its utilization after hold repair, 50.2% against its 50%
  target, comes from 2653 hold buffers at the fast corner.
- Insertion delay and skew are measured only on placement parasitics at the
  top so far; the flat check will give the figures against 6.0 and 0.6 ns.
- Mutant survivors that no port shows (listed in the sign-off report): the
  partition's slot age bit, `il_count` without reset and the framer's early
  opening; the top's four data and three control survivors.
- The kit's extra DRC rules run at the partition but are left out at the
  top, as at a release of a design over 10,000 cells.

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
it with `THREADS=6`. At commit `13ff683` it ended with `11 passed, 0
failed` in 29 minutes from an empty build folder, on a machine busy with
routing; the later commits change records, documents, pending rows and the
sign-off configurations' DRC setting, which `make ci` does not read.

`make signoff` builds both levels to GDS (synthesis, floorplan, power grid,
placement with scan, clock tree, hold, routing, antennas, fill, layout
stream, the partition's views one corner a session) and then runs the
sign-off command on the partition and on the top, the project's own flat
timing and clock-tree check, the utilization and channel check, the IR
drop of both levels added, the scan shift simulation on the final
netlists, and the four-state and phase simulations; it ends with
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
