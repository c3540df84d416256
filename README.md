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

<img src="runs/007_top_place.png" width="640" alt="rtx_top placed: four partitions along the north edge, eight banks in two rows facing their channel">

*The placed top of run 007: the four partitions along the north edge, the
eight banks in two rows whose pins face the channel between them.*

## Status

**Not signed off.** The block is placed at both levels at 115 MHz with every
clock meeting at the slow corner (ideal clocks). Clock trees, routing, GDS and
the whole sign-off run have not been done yet, so the targets that need them
are open. Open items with their figures are listed in `signoff/pending`.

The figures below come from commit `bfc1728` and the runs named in each row
(`runs/runs.csv`, one record per run in `runs/`). The bench figures are those
of the sign-off command's bench check on that RTL.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3542 | bench `+test=workload` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3400 | bench `+test=staggered` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3792 / 4000 | bench `+test=profiles` / `+test=nack` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | 3 clk_il edges after rst_n release, 1 after scan exit, no pulse in reset | bench `+test=reset` | met |
| clk_il placed setup, slow corner, 5% OCV | WNS within 5% (-0.43 ns) | +0.375 ns | run 007 | met at placement |
| clk_port placed setup (top / partition) | -0.87 ns | +1.605 / +3.405 ns | runs 007 / 002 | met at placement |
| clk_sym placed setup | -1.74 ns | +3.088 ns | run 007 | met at placement |
| Outline | 2:1, partitions in a row along the north | 7601 x 3799 um core | run 007 | met |
| Utilization, partition / top | 52% / 50% | 49.9% / 49.5% placed | runs 002 / 007 | placed only, final not measured |
| Channels between partitions | 40 um at most | 20.16 um | `make check-floorplan`, run 007 | met |
| Routing layers, partition / top | up to TopMetal1 / TopMetal2 | set in the flow, held by `make check-floorplan` | flow settings | not routed yet |
| Insertion delay to any sink | 6.0 ns | not measured | | open (no clock tree) |
| Skew within each clock and clk_il to derived clocks | 0.6 ns | not measured | | open (no clock tree) |
| Hold at slow and fast corners | 0 ns | -0.673 ns (bank macro input hold, ideal clocks) | run 007 | open (hold repair after the tree) |
| Static IR drop per rail | 3% (1.5% per level) | not measured | | open |
| Cells, partition | plan 16,000; sign-off bar 48,000 | 22,238 logic cells | synthesis, run 002 | within the bar |
| Cells, top's own logic | plan 14,000; sign-off bar 42,000 | 45,035 logic cells at LOOKAHEAD 6 | synthesis, run 007 | open |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 29 of 30 and 13 of 20; top 26 of 30 and 18 of 20 | `signoff run --only mutants`, commit `cedf99e` | partition open, top met |
| DRC, LVS, antennas, power, full sign-off | SIGNOFF PASS | not run | | open |

## What is closed and what is open

Closed: the specification with its derived sizes and budgets, the review
table (`doc/design_review.rst`) with every finding covered by a test or run,
the Murphi models of the retransmission protocol and the scheduler pipeline
(`make model`), the whole RTL at full size, the self-checking top-level bench,
constraints for both levels in both modes, and placement of both levels with
every clock met at the slow corner.

Open, in the order they will be worked:
- Clock trees, hold repair, routing, GDS and a whole sign-off run at both
  levels, with the project's own flat timing, skew, utilization and IR-drop
  scripts, the scan shift simulation and the four-state reset simulation.
- The top's own logic is 45,035 cells against the sign-off size bar of 42,000
  (1.5 times the specification's 28,000) and the plan's 14,000. LOOKAHEAD was
  lowered to 6 and the interleaver trimmed; the staging and ingress FIFO
  depths are the next candidates.
- The partition's mutant survivors need better bench cases (its slot-age and
  SID-expiry logic above all).
- Coverage is not measured yet.
- The top's placement has no regions yet: the APB slave sits at the south
  edge about 2.6 mm east of the southwest corner instead of in it, and the
  top's own scan chains are not stitched (the partitions' four chains are).

## Building and testing

The test command is:

    make ci

It runs, from an empty `build/`, `signoff run --only lock,design,bench,mutants`
at both levels, the partition's flow through placement with its own checks
for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, `signoff run --early` at both levels, and
`make check-floorplan`, and ends with a line `N passed, N failed`. `.ci/run`
calls it. At commit `10e6cb2` it ended with `6 passed, 0 failed` in 17 minutes
40 seconds from an empty build folder, with THREADS=5 (the partition's open
mutant bar and the top's size are on the pending list). The bench changes of
`cedf99e` were run through the same bench and mutant checks at both levels;
the one later flow change (an unused SDC fallback removed from the partition's
setup) was run through `make ci-flow` at `0258ae9`, which passed with the same
placed slack.

Other targets: `make partition` and `make top` (synthesis, floorplan, power
grid and placement, each stage redone when the content of its inputs changes),
`make views` (the partition's LEF and Liberty for the top), `make model`
(the Murphi models, outside CI), `make signoff` (the whole sign-off run of
both levels; it fails today because no routed database or GDS exists).
`python3 model/rtx_rate_model.py` is the cycle model that chose the scheduler's
grant rule, and `python3 model/rtx_model.py --check` the reference model.

The project needs these tools, all installed on the development machine:
the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the
block off), OpenROAD with OpenSTA, Yosys with its built-in read_slang,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, GNU
make, Python 3, and Debian's `rumur` for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/partition`, `rtl/top` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers in `rtl/common` |
| `tb/` | the top-level self-checking bench |
| `model/` | reference model, rate model, Murphi models and their findings |
| `tests/cases/` | vectors written by `model/rtx_model.py` |
| `flow/` | the Tcl flow library, per-level setup, floorplan, power grid, placement and view scripts, Yosys scripts, constraints, and the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `doc/` | specification, interface, review table, verification plan, integration notes |
| `runs/` | the run table and one record per run that decided something |
