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
three corners), with the same figures in both runs. The top was rebuilt
from synthesis in run 016 (commits `0a00e91` and `805fb44`): the run flag
off the scan chains, a 2% larger core, and an ECO stage of its own on
extraction scaled as sign-off scales it, followed by a stage that only
sizes cells and swaps pins on the routed extraction (`flow/rtx_top/resize.tcl`).
Judged by sign-off's timing checks on that stage's database, 2 endpoints
miss setup (-0.080 ns, the register read multiplexer) against run 014's
101 (-2.114 ns), 10 pins miss slew and 2 load (run 014: 278 and 95), 2
clock pins miss the clock slew limit, and hold passes at every corner and
mode (+0.022 ns). The final stage (fill, antenna rounds, stream) has not
yet run on it, so no whole top sign-off run has ended yet
(`runs/016_top_rebuilt.rst`).

The figures below come from the runs named in each row (`runs/runs.csv`,
one record per run in `runs/`): runs 015 and 016 are the partition with its
whole sign-off run (`signoff run --record`, figures in `runs/signoff.csv`),
run 014 the top's last sign-off run of every check (stopped before five gave a verdict), run 016 the rebuilt top with
sign-off's timing checks on its ECO and size-only stage databases, and the own checks of
`make signoff` on the layouts named in each row. The bench figures are the
sign-off command's bench check (commit `fbc6265`, and again in runs 013 to
016).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained lane rate, all lines in phase, 20% NACKed | 3130 bytes per 1000 clk_il cycles | 3578 | bench `+test=workload` | met |
| Rate with staggered line starts, I=35 D=12 | 3130 | 3445 | bench `+test=staggered` | met |
| Rate, 16 mixed profiles / every byte bypassing | 3130 | 3795 / 4000 | bench `+test=profiles` / `+test=nack` | met |
| Replay latency, RRC capture to first replay byte | 16 clk_port cycles | 7 of the partition's 14 at most seen; the top adds 2 by construction | partition assertion, every replay of every run | met in simulation |
| Divided clocks in phase after every reset and scan exit | first common edge, then every 2nd / 4th clk_il edge | 3rd clk_il edge after 15 resets at six phases, 1st after 4 scan exits, no runt pulse | `make sim-phase`, bench `+test=reset` | met |
| Setup at 115 MHz, every mode and corner | 0 ns | partition +4.147 ns (slow, func); top -0.080 ns (slow, func; 2 endpoints, register read data) on run 016's size-only stage database, -1.193 ns (6 endpoints) on its ECO database, -2.114 ns (101 endpoints) on run 014's final layout; flat across both levels -2.239 ns (run 014) | sign-off runs 015 and 016 / 016 (`--only`) and 014; `make check-flat-timing` | partition met; top open |
| Hold, every mode and corner | 0 ns | partition +0.048 ns (func, fast), +0.065 ns (shift, fast), reset removal in shift +0.214 ns; top +0.022 ns (func, fast) on run 016's size-only stage database, passed at every corner and mode in run 014; flat -0.033 ns at the fast corner (output `ptm_ready[12]`, run 014) | sign-off runs 015 and 016 / 016 (`--only`) and 014; `make check-flat-timing` | partition and top met at each level; flat open |
| Slew, load and fanout (kit limits) | Liberty's, fanout 8 | partition: none over, a buffer at every input port; top: 10 slew and 2 load misses at the slow corner on run 016's size-only stage database (worst 3.073 ns against 2.507, 308.1 fF against 300); run 014: 278 and 95 | sign-off runs 015 / 016 (`--only`) | partition met; top open |
| Outline | 2:1, partitions in a row along the north | 7610.88 x 3806.46 um core | run 016 | met |
| Utilization, partition / top | 52% / 50% | 51.85% on the final layout / 49.3% on run 016's ECO database (run 014's final layout: 50.3%) | sign-off run 015; `flow/check/utilization.tcl`, run 016 | partition met; top met at the ECO stage, final layout not yet measured |
| Channels between partitions | 40 um at most | 20.16 um | `make check-utilization`, run 014 | met |
| Routing, partition / top | no router violation, layers up to TopMetal1 / TopMetal2 | 0 / 0 violations after detailed routing and after the ECO's routing; partition passed sign-off's routing check | runs 015 and 016 / 016 | partition met, top see the sign-off row |
| DRC (kit deck) and LVS | clean | partition: DRC (main rules) and LVS passed; the kit's extra rule sets not run (over 10,000 cells); top: no verdict yet (run 014's run was stopped with the session, run 016's final layout came at its end) | sign-off runs 015 and 016 / none | partition met; top not known |
| Antennas | none | partition passed; top 2 nets in run 014 (ratios 272 and 938 against 200); run 016: 138 nets after the ECO's routing, then three rounds of repair in the final stage | sign-off runs 015 and 016 / 014 | partition met, top open |
| Static IR drop per rail | 3% (1.5% per level) | partition 0.017% (VDD), 0.016% (VSS) with ideal supplies at its TopMetal1 pins; top and the two levels added (`make check-ir`) wait for the top's sign-off report | sign-off run 015 | partition met; sum not measured |
| Insertion delay to any sink | 6.0 ns | 4.803 ns at most (slow, a partition's register through the top's clk_port tree) | `make check-clock-tree`, runs 014 and 015 | met |
| Skew within each clock and clk_il to derived clocks | 0.6 ns | spread of latencies at the slow corner clk_il 2.658 ns, clk_port 1.226 ns, clk_sym 0.218 ns; clk_il to clk_port -1.241 ns, clk_port to clk_il 0.773 ns, clk_il and clk_sym within 0.542 ns | `make check-clock-tree`, runs 014 and 015 | open |
| Cells, partition / top's own logic | sign-off bars 48,000 / 42,000 | 22,228 / 37,605 logic cells | synthesis, runs 010 / 011 | met |
| Mutants caught, partition / top | 26 of 30 and 14 of 20 | partition 30 of 30 and 17 of 20; top 26 of 30 and 17 of 20 | `signoff run --only mutants`, commit `fbc6265` | met |
| Coverage, lines and branches | 90% each level | partition 100% / 99.0%; top 99.7% / 99.2% | sign-off's coverage check | met |
| Scan chains | 4 a partition, 17 at the top, each shifting | 1154 / 1715 flops at most; every chain of the final netlists shifts its exact length | `make scan-sim STAGE=final`, runs 014 and 015 | met |
| No control output unknown after reset | none | none in 1580 samples | `make sim-fourstate` | met |
| Gate simulation | every run passes | partition 16 of 16; top 15 of 16 in run 014, `test=reset` failed around a scan exit with the run flag on a chain; run 016 takes it off the chains, not yet simulated | sign-off runs 015 and 016 / 014 | partition met; top open |
| Whole sign-off | SIGNOFF PASS | partition: SIGNOFF PASS, 28 checks, in runs 015 and 016; top (run 014): lock, size, design, bench, equiv, coverage, rtl, placement, mutants, crossings, parasitics, corners, exceptions, sdc, constrained, power and grid passed; structure, gatesim, antenna, electrical, slack and clocks failed; ir, drc, lvs, routing and macros had no verdict when that run was stopped; run 016's top: only slack, electrical and clocks, on the ECO and size-only stage databases | sign-off runs 015, 016 / 014, 016 | partition met; top open |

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
without overflow or router violation (runs 014 and 016) with a first
sign-off run that was stopped before five checks gave a verdict (run 014),
the scan chains of both final netlists shifting their exact lengths, the
four-state and phase simulations, and the insertion delay within 6.0 ns.

Open, in the order they will be worked (each stands in `signoff/pending`
with its figure):
- The top's final layout after the size-only stage (fill, three antenna
  rounds, stream), its whole sign-off run, and the own checks of
  `make signoff` after it (flat timing, clock tree, utilization,
  IR sum, scan shift, strict antennas). No whole top run has ended yet: run
  014's was stopped while the kit's main DRC deck, on one core, had run for
  over two hours.
- Setup at the top: 2 endpoints, -0.080 ns at sign-off on run 016's
  size-only stage database (`u_registers.read_field_q[1]` to
  `reg_rdata[2]`); the ECO database before it read -1.193 ns on 6, as the
  ECO stage judged the nets it changed on placement estimates, 0.63 ns too
  hopeful once routed. The register read data's useful skew (three
  buffers) may take one more stage, or the size-only stage another pass.
- Slew and load at the top: 10 and 2 pins on run 016's size-only stage
  database (worst 3.073 ns at a partition input's antenna cell, 308.1 fF), and 2 clock
  pins over 150 ps at the typical corner behind an `sg13g2_buf_16` leaf
  driver, whose net needs splitting.
- The top's clock tree: latency spreads of 2.658 ns (clk_il) and 1.226 ns
  (clk_port) at the slow corner in run 014, and clk_il to clk_port skew of
  -1.241 ns, against 0.6 ns. Run 016's tree has the same structure: the
  divider's counter and run flag sit at the trunk's end (1.77 ns against
  the leaves' 4.3 to 4.8 ns), the SRAM clocks come at 3.7 ns, and the four
  partitions' clock pins are reached between 3.74 and 4.55 ns.
- `test=reset` at the gate level: run 014 failed after a scan exit with the
  run flag on a chain; run 016 takes it off, and gatesim has not yet run on
  it.
- Antennas at the top: run 014 left 2 nets; run 016's final stage has three
  rounds of repair for the 138 nets after its ECO routing.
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
it with `THREADS=6`. At commit `5fd531b` it ended with `11 passed, 0
failed` in about 33 minutes, from a fresh clone with an empty HOME and an
empty build folder, on a machine routing the top alongside; later commits
changed only the README, the run record and the pending list.

`make signoff` builds both levels to GDS (synthesis, floorplan, power grid,
placement with scan, clock tree, hold at each corner alone at the top,
routing with antennas, an ECO stage that repairs the routed layout on its
extracted parasitics and routes what changed, at the top a second stage
that only sizes cells and swaps pins on the new extraction, fill, layout stream, the
partition's views one corner a session) and then runs the
sign-off command on the partition and on the top, the project's own flat
timing and clock-tree check, the utilization and channel check, the IR
drop of both levels added, the kit's antenna deck without its diode
credit on the top's GDS (`flow/check/antenna_strict.py`, not yet run on a
top layout; its bad case fails as it must), the scan shift simulation on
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
