Run 028: hand-off views of both levels from run 027's final layouts, and their model check
==========================================================================================

Run 028 wrote the hand-off views (``doc/integration.rst``, section 7) of
both levels from run 027's final layouts (flow of commit ``44e28b3``), with
``make THREADS=8 -j3 handoff-top`` at commit ``0eff455``, and ran
``make check-handoff-pins`` and ``make check-handoff-model`` at commit
``afcde5e`` on them. It is the first set of views of a routed top.

What changed for it
-------------------

- Each corner's hand-off sessions are a make target of their own, after the
  slow corner's extraction that writes the netlist and abstract every
  corner reads (commit ``d471303``). With ``-j3`` the three corners ran side
  by side: the partition's views took 6 minutes (15:47 to 15:53) and the
  top's 28 minutes (16:22 to 16:50), where the earlier recipe, one corner
  after the other, had spent 20 minutes on the top's slow corner before it
  was stopped in the previous run. The first attempt stopped at the
  partition's manifest, since the template expanded ``CHECK_PYTHON``
  before ``flow/check/checks.mk`` set it (``make: flow/handoff/manifest.py:
  Permission denied``); commit ``0eff455`` defers it, and the second
  attempt wrote both manifests.
- The model check takes its modes and corners from ``HANDOFF_CHECK_MODES``
  and ``HANDOFF_CHECK_CORNERS`` (commit ``afcde5e``). Three invocations, one
  a corner, ran side by side from 16:51 to 16:59.

Manifests
---------

Both manifests name a clean commit (``build/handoff/*/manifest.txt``)::

   rtx_partition: commit 0eff455b07837e5d399bbe2b270d26549cdb0f89, final stage, inputs hash 7dca8f4b7b3de8c4
   rtx_top:       commit afcde5ed2fb0bede2a1f566eb643162710902c01, final stage, inputs hash a14f48ebf0507126

Each holds the GDS, the LEF abstract, the netlist, SPEF at slow, typical
and fast, the level's SDC in both modes, and a Liberty model with its model
constraints for each mode at each corner (12 per level), with size, SHA-256
and the script that wrote each file.

Abstracts
---------

``make check-handoff-pins``::

   abstract             PASS build/handoff/rtx_partition/rtx_partition.lef, 1804.32 x 1659.42 um
   pin_sides            PASS 227 pins, 0 off their side
   supply_pins          PASS supply pins on TopMetal1
   RESULT PASS abstract of rtx_partition
   abstract             PASS build/handoff/rtx_top/rtx_top.lef, 7626.24 x 3821.58 um
   pin_sides            PASS 402 pins, 0 off their side
   supply_pins          PASS supply pins on TopMetal2
   RESULT PASS abstract of rtx_top

Model check
-----------

``make check-handoff-model``: every level, mode and corner passes (12
``RESULT PASS`` lines). The largest differences, model less flat timing of
the routed netlist with its SPEF (for the top, the partition's netlist and
SPEF in its four instances), in ns:

==============  ======  ======  ===================  ===================  ===================  ======================
Level           Mode    Corner  Setup optimism       Hold optimism        Pessimism            Forwarded clock latency
==============  ======  ======  ===================  ===================  ===================  ======================
rtx_partition   func    slow    0.0025 cfg_n[26]     0.0017 scan_in[1]    0.1439 il_valid      none forwarded
rtx_partition   shift   slow    0.0025 cfg_n[26]     0.0017 scan_in[1]    0.1439 il_data[5]    none forwarded
rtx_partition   func    typ     0.0022 cfg_enable[3] 0.0031 scan_in[1]    0.1014 il_valid      none forwarded
rtx_partition   shift   typ     0.0022 cfg_enable[3] 0.0031 scan_in[1]    0.1014 il_valid      none forwarded
rtx_partition   func    fast    0.0018 cfg_n[25]     0.0032 scan_in[1]    0.0739 il_data[3]    none forwarded
rtx_partition   shift   fast    0.0018 cfg_n[11]     0.0032 scan_in[1]    0.0739 il_valid      none forwarded
rtx_top         func    slow    0.0025 apb_wdata[21] 0.0224 scan_in[1]    0.3681 ptm_ready[15] 0.0010 lane_clk
rtx_top         shift   slow    0.0025 apb_addr[6]   0.0088 rst_n         0.3359 scan_out[9]   held in shift
rtx_top         func    typ     0.0021 apb_sel       0.0171 scan_in[1]    0.2601 ptm_ready[15] 0.0009 lane_clk
rtx_top         shift   typ     0.0021 apb_addr[6]   0.0084 rst_n         0.2410 scan_out[7]   held in shift
rtx_top         func    fast    0.0017 apb_addr[6]   0.0130 scan_in[1]    0.1931 ptm_ready[15] 0.0006 lane_clk
rtx_top         shift   fast    0.0017 apb_sel       0.0077 rst_n         0.1892 scan_out[2]   held in shift
==============  ======  ======  ===================  ===================  ===================  ======================

The bounds are 0.050 ns of optimism and 0.600 ns of pessimism. The top's
largest optimism, 0.0224 ns of hold at ``scan_in[1]`` (slow, func), is under
half the bound. Its pessimism lies at outputs (``ptm_ready``, ``scan_out``)
and grows with the corner's delays, as the clock path shared between the
launching register and the reference register predicts (section 7.2 of
the integration notes). In shift mode the top's model times 184 figures
and leaves 616 untimed on both sides: the functional ports that the shift
mode's constraints do not time.

Forwarded clocks at their pins
------------------------------

A trial of the constraints session with the forwarded-clock output of the
next commit (each forwarded clock's arrival at its pin against the port
registers' reference of the clock that it forwards), run alone on these
views at the slow corner in the functional mode, wrote::

   ptm_clk  clk_port  reference u_partition2/u_rs_encoder.g_remainder[2].value[119]$_DFF_PN0_/CLK
            pin 4.5332 / 4.6137, reference 4.7802 / 4.9032, pin less reference -0.2470 / -0.2895 ns (early / late)
   lane_clk clk_sym   reference u_interleaver.u_staging.data[4]$_DFF_P_/CLK
            pin 4.6609 / 4.7408, reference 4.6682 / 4.7701, pin less reference -0.0073 / -0.0293 ns

These are nominal latencies on run 027's layout. The views of the next
final layout are written with that output at every corner.

What this run does not show
---------------------------

- The views are of run 027's layout, whose top still has the strict-deck
  antenna markers (record 027); a later final layout needs its own views.
- ``make handoff`` from an empty build folder at one commit together with
  ``make signoff`` has not been run (release 1.0).
