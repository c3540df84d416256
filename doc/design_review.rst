.. ============================================================================
.. design_review.rst  Cistus-RTX design review findings and their fixes
.. ============================================================================

========================
Cistus-RTX design review
========================

1 Review of the plan
====================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed for each before the specification was written. The
table gives the case, its severity, the fix and the test or run that covers
it. Severity is critical where data or the sustained rate is lost, serious
where a line or an access misbehaves, high where a sign-off target cannot be
met, and medium where repair cost grows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Bank chosen by the low address bits. Sixteen lines on one profile,
       released by one reset, have equal addresses, so every run of 32 writes
       lands on two banks. The review's cycle model served about 1.5 bytes per
       clk_il cycle at ``LOOKAHEAD`` 8 against 3.13.
     - critical
     - The line number is added into the bank index. Case S3 later replaced
       this with a hash of the upper address bits and the line number.
     - ``+test=workload`` with all lines in phase, goal of 3130
       ``bytes_per_kcycle``.
   * - P2
     - A replay can send a reused slot. With Q = 8 and N = 255 a line has four
       slots. DTU 8 in slot 0 is NACKed and queued, the framer then starts
       DTU 12 in slot 0, and the replay sends DTU 12 or a mix of both.
     - critical
     - Every slot records its SID and state. The framer never takes a QUEUED
       or SENDING slot and stalls instead, so a queued replay always finds its
       DTU.
     - ``model/rtx_retransmit.m``. ``+test=nack`` with a NACK arriving as the
       framer is about to take the slot.
   * - P3
     - Reads complete out of order. Byte *j* of a line waits on a busy bank
       while byte *j* + 1 reads a free bank at once, reaches staging first and
       leaves first.
     - critical
     - Each read carries a per-line sequence number and staging is written at
       that index. A line's reads and bypasses are also granted in age order.
     - In-order payload check of ``+test=workload``. ``model/rtx_scheduler.m``.
   * - P4
     - One ``ptm_ready`` for all lines. A 24 KB burst for line 0 fills its
       partition, the single ready bit stays low for about 1.2 ms, and the
       other 15 lines send idle DTUs.
     - serious
     - ``ptm_ready[15:0]``, registered, one bit per line, with an ingress FIFO
       of 8 words per line covering the ready round trip.
     - ``+test=burst``, other lines' payload rate held during one line's
       burst.
   * - P5
     - One ingress FIFO for four lines. With line 0 at 20 Mb/s and lines 1 to 3 at
       180 Mb/s, a line-0 byte at the FIFO head waits up to 92 clk_il cycles
       for staging space while lanes 1 to 3 run dry.
     - serious
     - Per-line credits equal to the free staging entries. A byte enters the
       FIFO only with a credit, so its head never waits.
     - ``+test=mixed_rates``, no underflow on the fast lanes.
   * - P6
     - Same-address order and addressing not stated. A zero-delay byte reads
       the address it writes in the same request, and reading first returns
       the byte written L bytes earlier. A write can also pass an older read
       of its address when L is the largest delay plus one.
     - serious
     - Addressing stated. A zero-delay byte bypasses the banks. Accesses to
       one address keep their age order, because a bank always serves its
       oldest request.
     - ``model/rtx_scheduler.m``. ``+test=profiles`` with the smallest and
       largest delays.
   * - P7
     - ``presetn`` alone completes an access it cut. It falls after the clk_il
       half has caught a write request. The pclk half clears, the clk_il half
       performs the write anyway, and a toggle handshake can be left out of
       step so the last write repeats.
     - serious
     - Four-phase handshake with both halves reset. The pclk half is released
       only when the clk_il half has cleared, and the clk_il half acts only on
       a request that it has seen low since its own reset.
     - ``+test=presetn`` with ``presetn`` in mid-access and an access in the
       first cycle after.
   * - P8
     - Lane request with empty staging. The modulator holds ``lane_req`` high
       through ``rst_n``, staging is empty for tens of cycles, and popping an
       empty buffer slips the line's stream until the next reset.
     - serious
     - No strobe on an empty head, the pointer holds and an underflow is
       counted. The earliest strobe after a reset and after a line enable is
       stated in the interface document.
     - ``+test=reset`` with lane requests held high, no strobe before the
       stated edge and a correct stream after.
   * - P9
     - Divider gates open during reset. With the count held at 0 both enables
       are true, so clk_port, clk_sym and both forwarded clocks run at
       115 MHz for the whole reset.
     - serious
     - Both enables are gated by the synchronized run signal, so the divided
       clocks stop in reset and restart together on the first common edge.
     - ``+test=reset`` counting divided-clock pulses during reset.
       ``+test=scan_exit``.
   * - P10
     - Core sizes left no room for growth. The top's table gave 50.5% against
       50%, and the partition 51.8% before the clock tree and repairs, which
       add 15 to 20% to cell area.
     - high
     - Sizing from 1.2 times the estimated cell area: partitions of
       1.74 x 1.60 mm, a row of 7.08 mm and a top core of 7.14 x 3.57 mm,
       redone from the first synthesis.
     - The flow's utilization and channel check on the placed and final
       layouts.
   * - P11
     - Divider gates at the clock entry. clk_il and clk_sym registers side by
       side at the east edge split at the southwest corner, 7 mm away. About
       4 ns of tree not common to both with 5% derates each way adds 0.4 ns, and the
       gated branches add 0.27 to 0.33 ns, against 0.6 ns.
     - high
     - One unbranched clk_il trunk from the entry to a clock root in the
       middle of the bank channel, with the divider and both gates there.
     - The flat timing and skew checks at both corners.
   * - P12
     - SRAM input hold. The 512 x 64 macro needs 0.5 to 1.2 ns of hold on
       ``A_DIN`` and ``A_BM`` and up to 1.4 ns on ``A_ADDR`` at the slow corner,
       against 0.27 to 0.45 ns from a flip-flop at the pins. About 1,100 pins
       would need one or two delay cells each.
     - medium
     - Byte, lane and address are registered once per bank with the hold
       delay ahead of the eightfold fanout, or the macros are clocked early
       within the skew budget. The delay cells are counted in the sizing, and
       the same applies to the store macros.
     - Hold at both corners in the sign-off run, and the cell count after
       placement.


2 Second review
===============

A second review of the plan worked five further cases through it. Each held
for the plan, and each is entered below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Interleaver read address. The plan read byte *t* with the delay of
       byte *t*'s own branch. With I = 35 and D = 12 the read address
       35\ *a* - 10\ *j* reaches only multiples of 5 modulo 35, so 7 of every
       35 bytes are sent five times and 28 never. A model written from the
       same formula agrees with it.
     - critical
     - The byte leaving at time *t* is that of branch *j* with
       D x *j* = *t* (mod I), read at (*t* - (D - 1) *j*) mod L. The generator
       keeps *j* and the delay incrementally from DINV, DSTEP and DWRAP.
     - ``+test=profiles`` with I = 35 and D = 12, checked against an
       independent deinterleaver in the reference model.
   * - S2
     - Framer run-ahead. With Q = 8, K = 239 and a backlogged source, the
       framer fills three slots while DTU 0 is sent and takes slot 0 as soon
       as DTU 0 ends. Its NACK arrives after the round trip, finds nothing
       and is dropped, and so on for every DTU. Idle filling does the same
       without user data.
     - critical
     - At most one complete unsent DTU per line besides the one being sent.
       A new DTU takes a FREE slot, else the oldest SENT one, so two sent DTUs
       are always kept.
     - ``model/rtx_retransmit.m``. ``+test=nack`` with a realistic NACK delay.
   * - S3
     - Staggered lines on one bank. With I = 35, D = 12 and L = 2048,
       successive reads of a line are mostly 32 addresses apart, so about 12
       in a row use one bank. Starting line *k* later by 35 x (3\ *k* mod 8)
       bytes makes address plus line equal modulo 8 for all 16 lines, and
       about 192 successive reads need one bank where the rate allows 61.
     - critical
     - The bank index hashes three address fields, the top two address bits
       and the line number, so strides and start offsets do not stay
       aligned.
     - ``+test=staggered`` with these offsets and ``+test=profiles`` with
       mixed profiles, both against the rate goal.
   * - S4
     - ``presetn`` during a configuration write. The clk_il half is asserting
       a register's write enable when ``presetn`` falls just before the
       capturing edge. Its asynchronous clear drops the enable inside the
       setup window, some bits take the new value and others keep the old,
       and the mixed value stays in use because ``presetn`` does not reset
       the configuration.
     - serious
     - The clk_il half takes ``presetn`` through a synchronizer for both
       assertion and release and uses it as a synchronous reset. The pclk half
       is held in reset until the clk_il half has cleared.
     - ``+test=presetn``, and the sign-off clock-domain crossing check on the
       ``presetn`` path.
   * - S5
     - Runt pulse on the forwarded clocks. The count has opened the clk_port
       gate for the next edge and ``rst_n`` falls just before it. Clearing the
       count asynchronously drops the enable as the gate's latch closes, and
       two count bits clearing at different times can decode as open for a
       moment. ``ptm_clk`` and ``lane_clk`` clock neighbours that are not in
       reset.
     - serious
     - The divider stops and starts on a run signal synchronized to clk_il for
       both assertion and release, without an asynchronous reset. The enables
       are then timed paths to the gates. The block's other registers keep
       the asynchronous reset.
     - ``+test=reset`` checking the width of every ``ptm_clk`` and
       ``lane_clk`` pulse around ``rst_n``, and setup and hold of the gate
       enables in the sign-off run.


3 Changes to the plan
=====================

Two items of the plan were not carried into the design.

* The partition's ``il_replay`` flag was dropped, because nothing at the top
  reads it. Replays are reported by ``stat_replay`` and ``REPLAY_COUNT``.
* Forwarding the data of a pending write to a younger read of its address is
  allowed by the architecture but not built. Such a read waits on its bank
  behind the write and reads the written value.

A counterexample from either Murphi model becomes a bench case and a row of
this table. Later work that changes the architecture is reviewed in the same
way and entered here.
