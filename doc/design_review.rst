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
       DTU. Slot reuse follows rule C (specification, section 5.4).
     - ``make model-retransmit``. ``+test=nack`` with a NACK arriving as the
       framer is about to take the slot.
   * - P3
     - Reads complete out of order. Byte *j* of a line waits on a busy bank
       while byte *j* + 1 reads a free bank at once, reaches staging first and
       leaves first.
     - critical
     - Each read carries a per-line sequence number and staging is written at
       that index. At most one read or bypass of a line is granted per cycle,
       so a line has at most one staging write per cycle, and its reads may
       complete out of order.
     - In-order payload check of every traffic run. ``make model-scheduler``
       and ``make model-scheduler_staging_fifo``.
   * - P4
     - One ``ptm_ready`` for all lines. A 24 KB burst for line 0 fills its
       partition, the single ready bit stays low for about 1.2 ms, and the
       other 15 lines send idle DTUs.
     - serious
     - ``ptm_ready[15:0]``, registered, one bit per line, with an ingress FIFO
       of 8 words per line covering the ready round trip.
     - ``+test=rates``, fast lines' payload rate held during line 0's
       burst.
   * - P5
     - One ingress FIFO for four lines. With line 0 at 20 Mb/s and lines 1 to 3 at
       180 Mb/s, a line-0 byte at the FIFO head waits up to 92 clk_il cycles
       for staging space while lanes 1 to 3 run dry.
     - serious
     - Per-line credits equal to the free staging entries. A byte enters the
       FIFO only with a credit, so its head never waits.
     - ``+test=rates``, no underflow on the fast lanes.
   * - P6
     - Same-address order and addressing not stated. A zero-delay byte reads
       the address it writes in the same request, and reading first returns
       the byte written L bytes earlier. A write can also pass an older read
       of its address when L is the largest delay plus one.
     - serious
     - Addressing stated. A zero-delay byte bypasses the banks. Accesses to
       one address keep their age order, because a bank always serves its
       oldest request.
     - ``make model-scheduler``. ``+test=profiles`` with the smallest and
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
     - ``+test=reset`` counting divided-clock pulses during reset and
       checking the first edge after the scan exit.
   * - P10
     - Core sizes left no room for growth. The top's table gave 50.5% against
       50%, and the partition 51.8% before the clock tree and repairs, which
       add 15 to 20% to cell area.
     - high
     - Sizing from 1.2 times the estimated cell area: partitions of
       1.74 x 1.60 mm, a row of 7.08 mm and a top core of 7.14 x 3.57 mm,
       redone from the first synthesis (specification, section 9.1).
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
       A new DTU takes a FREE slot, else the oldest SENT slot whose DTU has
       been followed by two ended transmissions of its line (rule C).
     - ``make model-retransmit`` and ``make model-retransmit_any_sent``.
       ``+test=nack`` with the NACK swept across the slot reuse.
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


3 Model counterexamples
=======================

The two Murphi models were run on the rules of the plan and of the first
design before the RTL was written. Each rule below failed with the
counterexample shown, and was replaced. The rejected rule stays in the model
as a ``make model`` target that passes only when its counterexample is found
again, so each check is seen to fail on a bad rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Burst of two NACKs. With the oldest SENT slot reused at once, DTUs 0
       and 1 are both lost. The NACK for DTU 0 queues its slot while DTU 2 is
       sent, the framer takes the only SENT slot, which holds DTU 1, and the
       NACK for DTU 1 then arrives and is dropped.
     - critical
     - Rule C. A SENT slot is reused only after two more transmissions of its
       line have ended, oldest SID first.
     - ``make model-retransmit`` and ``make model-retransmit_oldest_sent``.
       ``+test=nack``, one RRC word that NACKs the last two DTUs of local
       line 3, replayed oldest first.
   * - M2
     - Re-NACK of a replay. DTU 0 is NACKed, replayed and received in error
       again. When the replay ends its slot holds the oldest SID and is taken
       at once, before the second NACK arrives.
     - critical
     - Rule C. The replay's end clears the slot's count, so the slot is kept
       for two more transmissions.
     - ``make model-retransmit`` and ``make model-retransmit_oldest_sent``.
       ``+test=nack`` and ``+test=roles``, where every probe line NACKs each
       first replay again as it ends, and the NACK must be served (Cistus-RTX
       testbench and plan, section 1.5).
   * - M3
     - SID reused while still held. DTU 0 gets no report while later DTUs
       are acknowledged, and the framer assigns SID 0 again while DTU 0's slot
       still holds it. A NACK would then match two slots.
     - serious
     - Before a SID is assigned, a SENT slot still holding it is released
       and no longer answers RRC bits.
     - ``make model-retransmit`` and ``make model-retransmit_no_expiry``.
       No bench run withholds a report for 256 DTUs.
   * - M4
     - A write passes an older read of its address. With each bank serving
       its oldest eligible request, a read that is not yet eligible lets a
       younger write of its address through, and the read returns the byte
       written L bytes later.
     - critical
     - Rule 2. Each bank serves only its oldest pending request, and no
       per-line eligibility is kept.
     - ``make model-scheduler`` and ``make model-scheduler_oldest_eligible``.
       SVA assertion ``bank_order`` in the scheduler. ``+test=profiles`` with
       L one above the largest delay, checked byte for byte.
   * - M5
     - Two staging writes of one line in a cycle. Without the line check, two
       reads of one line on different banks are granted together and reach
       the line's staging buffer in the same cycle.
     - critical
     - Of the read and bypass candidates of one line, only the oldest is
       granted, and the others' banks stay idle.
     - ``make model-scheduler`` and ``make model-scheduler_no_line_check``.
       SVA assertions ``line_once`` in the scheduler and ``one_write`` in
       staging.
   * - M6
     - Deadlock when a line's meeting reads all yield. If no read of a line
       is granted when two meet as candidates, both stay the oldest requests
       of their banks and the window never moves again.
     - critical
     - The oldest of the line's candidates is always granted, so the oldest
       pending request in the window is granted in every cycle.
     - ``make model-scheduler`` and ``make model-scheduler_line_blocks``.
       The watchdog of every bench run, and the payload completeness checks
       of ``+test=profiles``, ``+test=nack`` and ``+test=rates``.


4 Changes to the plan
=====================

The design differs from the plan in the items below.

* The framer reuses slots by rule C and the scheduler grants by rule 2
  (sections 1 to 3 above).
* ``LOOKAHEAD`` is 6. The top's own logic is far above the plan's 14,000
  cells at every legal value, so the smallest legal value was taken. It
  still meets the rate in the scheduler's cycle model (3.38 to 3.75 bytes
  per clk_il cycle against 3.13).
* The partition's ``il_replay`` flag is not built, because nothing at the top
  reads it. Replays are reported by ``stat_replay`` and ``REPLAY_COUNT``.
* Forwarding the data of a pending write to a younger read of its address is
  allowed by the architecture but not built. Such a read waits on its bank
  behind the write and reads the written value.
* ``STAGING_DEPTH`` is 8, not 16. Each line holds that many credits, so the
  staging buffer of a line and a quarter of an ingress FIFO are 8 bytes deep.
  The credit loop takes 22 to 25 clk_il cycles without bank waits, and 8
  credits last 40.9 cycles at the goal rate of 0.196 bytes per cycle and
  line, while 4 would not cover the loop. The scheduler's cycle model gives
  3398 to 3495 bytes per 1000 clk_il cycles at depth 8 (goal 3130), and the
  bench measures 3578 in ``+test=workload`` and 3445 in ``+test=staggered``.
  The partition's default credit count and the ``PARAMS`` field follow it.
  The top's own logic fell from 45,035 to 37,605 cells (9,075 flops), under
  the sign-off size limit of 42,000 (specification, section 9.1).

Lines in which every byte bypasses the banks (D = 1) shared one bypass per
clk_il cycle in the first scheduler, 1000 bytes per 1000 clk_il cycles in
``+test=nack``. Each column now has its own bypass port, and the same run
measures 4000. The scheduler model checks the rule with two columns.

A counterexample from either Murphi model becomes a bench case where the
testbench can reach it, and a row of section 3. Later work that changes the
architecture is reviewed in the same way and entered here.

5 Review of the clock distribution plan
=======================================

The clock tree of runs 014 to 020 missed the skew limit, so the clock
distribution was redesigned (specification, section 10) and the new plan was
reviewed in the same way as the first: by a reader who had no part in it and
was given only the requirements and the plan. The findings are listed below.
Severity is high where a target is missed, medium where a margin is gone,
and low where the document is wrong or unclear.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Pairs in different regions share only the trunk. Partition 3's
       outputs to the ingress FIFOs under partition 0 have 1.0 ns of H-tree
       on each side as well as their own trees, and with the 5% derates the
       plan's figures give 0.71 ns of skew against 0.6. Within one clock the
       nominal spread of 0.49 ns becomes 0.80 ns with derates.
     - high
     - The budget now states the derated skew of pairs within a region and
       across regions (0.63 and 0.71 ns), which the plan misses. The register
       file's capture of the partition events was split by partition, so that
       each partition's events are captured on its own region's clk_port gate.
       The nominal spread is judged by the flat clock check. The remaining
       derated excess stays open.
     - Flat clock check on the clock tree stage (``FLAT_FROM=cts``) and on the
       final layout; open in ``signoff/pending``.
   * - C2
     - Within one region the sum of half the partition's spread, half a
       group's spread, the group offset and the derates is 0.62 to 0.63 ns,
       since one ``sg13g2_buf_4`` pad is 0.12 to 0.16 ns at the slow corner.
     - medium
     - The budget uses a measured pad (0.124 to 0.136 ns in the clock tree
       stage) and states 0.63 ns with the derates.
     - Specification 10.3; clock tree stage report.
   * - C3
     - ``run_q`` and the ``rst_il_n`` synchronizer each resolve ``rst_n`` on
       their own, so clk_port's phase against the release of ``rst_il_n``
       can differ by one clk_il cycle from one reset to the next.
     - medium
     - No change. The phase is defined against ``run_q`` (section 2.2), and
       every crossing between clk_il and the divided clocks is qualified by
       ``port_edge`` or ``sym_edge``, which come from the same counter as the
       gate enables, so the logic does not depend on which edge the two
       synchronizers resolve on.
     - ``make sim-phase`` (first common edge counted from ``run_q``);
       ``+test=reset`` of the bench.
   * - C4
     - The plan gives one external delay per port, so the hold checks of the
       ports look unconstrained.
     - medium
     - The constraints set minimum input and output delays for every port
       from the sign-off limits' port entries, and sign-off checks hold at
       the ports in both modes at the fast corner.
     - Sign-off slack check (``output_hold`` and input hold items).
   * - C5
     - SRAMs and their registers are in different groups, so their offset
       can reach 0.40 ns nominal plus 0.21 ns of derate, and an SRAM input
       hold delay sized from the memory section alone would fall short.
     - medium
     - SRAM input hold is repaired on the timed skew by the hold stage and
       the ECO stages at both corners, not sized by hand. The groups' offset
       is reported by the clock tree stage.
     - Hold stage reports; sign-off slack check.
   * - C6
     - The tap to partition pin stages take 0.68 ns (slow) and 0.31 ns (fast),
       not 0.50 and 0.23. ``sg13g2_slgcp_1`` is ``dont_use`` and
       ``dont_touch`` in the kit.
     - low
     - Budget corrected. The gate is instantiated in the RTL and never
       resized.
     - Specification 10.2.
   * - C7
     - Section 2.2 calls the gate enables registers, while they are decoded
       from the registers ``run_q`` and ``count``.
     - low
     - Wording corrected.
     - ``make sim-phase``.
   * - C8
     - The region boundaries imply a partition pitch of 1824 um, while the
       sizing section still limits the outline to 1.755 mm.
     - low
     - Section 9.1 states the as-placed pitch and clock pin positions.
     - Floorplan check.
   * - C9
     - The top's half of the clk_port period is not 8.70 ns, since the
       partition's clock pin is reached about 1.8 ns before the top's
       registers, and pclk's tree is not described.
     - low
     - Section 10.3 gives the effective budgets and the pclk structure.
     - Sign-off slack check with the partition's views.
