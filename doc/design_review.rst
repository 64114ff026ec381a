===============================
Niccolite-STQ Design Review
===============================

The plan of Niccolite-STQ was reviewed before design work by readers who had
only the requirements and the plan, and who worked concrete cases through it.
A second review of the plan and requirements added five cases. The two Murphi
models of the ordering rules (the Niccolite-STQ Specification, section 6)
added two more. The plan of release 1.1 was read once more against the
released project, for faults where its parts meet each other or meet
sign-off, and so was the plan of release 1.2, for faults in ordinary
operation, at limits and mode changes, and against the budgets. The plan of
release 1.3 and the change of the function after it were reviewed in the
same way. Every finding is fixed in the Niccolite-STQ Specification or the
Niccolite-STQ Interface, or stands with its reason below. Covering tests are
testbench runs named by their plusargs.

1. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four intake credits against a 5-cycle credit loop give pops in cycles
       *k* to *k* + 3 and none until *k* + 5, so 0.8 stores a cycle.
     - serious
     - Intake FIFO and credits of 6, loop stated as 5 cycles.
     - ``+test=workload`` (``FIGURE store_rate``)
   * - R2
     - With ``fab_dat_ready`` registered before use, beat 0 is sent twice or
       valid drops every other cycle, so a line takes 8 cycles. The same holds
       for ``fab_req`` and ``st_inv``.
     - serious
     - The three ready inputs drive their output registers' load enables
       directly, the one exception to registered inputs.
     - ``+test=workload`` (``FIGURE line_rate``), ``+test=ready``
   * - R3
     - Thread 0 stores A to line L (entry E0), thread 1 stores B to L (E1),
       thread 0 stores C to L and merges into E0. E0 leaves first, so memory
       ends with B although C came last.
     - serious
     - An allocation closes every other open entry for its line in the bank,
       whatever the thread.
     - ``+test=same_line``, pipeline model
   * - R4
     - A snoop still in the ``fab_snp`` input register or the ``st_inv``
       output register is missing from a FIFO count, so a barrier releases
       before that invalidation reaches the L1.
     - serious
     - Wrapping counters of snoop handshakes and deliveries at the ports, a
       mark at the barrier's handshake (a same-cycle snoop is older), and a
       sticky done bit.
     - ``+test=snoop``, message model
   * - R5
     - A partial younger line behind a barrier is neither full nor timed out
       at the release, so it leaves a timeout later, not within 8 cycles.
     - serious
     - A release closes the entries behind the barrier.
     - ``+test=barrier`` (``FIGURE release_cycles``)
   * - R6
     - A spine between two banks puts 50 um between partitions, against at
       most 12 um.
     - serious
     - One row of four banks between a north band and a south band, channels
       of 6, 12 and 6 um.
     - floorplan check in CI (channels, outline ratio, pin sides)
   * - R7
     - A store that hits an entry every cycle keeps it ineligible, so its
       timeout never dispatches it.
     - moderate
     - Full and timed-out entries close.
     - ``+test=same_line``
   * - R8
     - Sixteen open partial entries in one bank stop the intake head, and
       every other bank behind it, until a timeout.
     - moderate
     - None to the triggers, which the requirements fix at three. A merge
       returns its credit from B2, and the timeout has a minimum of 8.
     - ``+test=full_bank``
   * - R9
     - BIST started in traffic overwrites live rows, and a fabric reset with
       the start still held restarts it while credits flow.
     - moderate
     - The start stops credits and drains the queue first. ``rst_n`` is
       needed after BIST, and a TAP reset aborts it.
     - ``+test=mbist``
   * - R10
     - Four 28 um SRAMs with pins on one side do not fit a bank edge of 80 um
       with 744 boundary pins beside them.
     - moderate
     - Tall banks (about 62 x 129 um) with the SRAMs in one 112 um column and
       the buses on the north and south edges.
     - first bank floorplan and placement run record, with picture and
       congestion
   * - R11
     - About 11,000 top flops exceed 17 chains of 600 and leave too few of
       16,000 cells for logic.
     - moderate
     - About 11,000 flops, 20 top chains and about 22,000 top cells, settled
       at the first synthesis.
     - first synthesis run record (cells and flops)

2. Second review
================

The five cases of the second review are listed below. Each held for the plan
as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A BIST start sent as a toggle leaves the TAP's toggle at 1 after a pass.
       The ``rst_n`` that must follow clears the edge detector, and the 1
       starts BIST again. Without that reset, a TAP reset turns the toggle
       back to 0 and starts BIST where it should abort.
     - serious
     - The start is a level that a TAP reset clears. A rise starts BIST only
       after the synchronized level was seen low since ``rst_n`` ended, and a
       fall aborts. The synchronizer flops have no reset.
     - ``+test=mbist``, ``+test=resets``
   * - S2
     - Thread 0 queues B1, S1 to line X, B2, S2 to line Y. The release of B1
       clears the single blocked bit of S2 too, so Y can leave before X is
       acknowledged.
     - serious
     - The blocked state is computed from the older barriers present, so S2
       stays blocked by B2.
     - ``+test=barrier``, message model
   * - S3
     - Thread 0 has S0 unacknowledged, then B1, B2 and S1. B2 is drained only
       after B1 leaves the bank, so S1's request comes 11 cycles after the
       acknowledgment, against 8.
     - serious
     - The drained report counts only store entries, and all consecutive
       satisfied barriers of a thread are released with one pulse.
     - ``+test=barrier`` (``FIGURE release_cycles``)
   * - S4
     - After ``rst_n`` alone the core keeps its old credits (ten for a FIFO
       of six) and the fabric's old acknowledgment for tag 5 frees the new
       line in machine 5, so a barrier can release early.
     - serious
     - ``rst_n`` is asserted only with the core's credits reset to zero and
       this slice's fabric transactions cancelled, an integration rule.
     - ``+test=resets`` (mid-traffic reset that follows the rule)
   * - S5
     - The ring retiming flops sit under ``rst_n``, so every ring transfer
       that crosses during a queue reset is lost, and the ring has no ready.
     - serious
     - The ring flops have no functional reset and no clock gate.
     - ``+test=resets`` (ring data both ways while ``rst_n`` is low)

3. Model findings
=================

The faults that the models found are listed below. Each held for the rules as
they stood before the models ran.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A barrier of thread 0 is sent with no snoop in flight, so its mark
       equals the delivery count. A younger snoop is then taken and delivered
       while the barrier still waits in the intake FIFO. At the pop its slot
       compares the mark with a delivery count that has moved on, for
       equality, so the barrier is released only after 31 more deliveries
       bring the 5-bit count round, or never.
     - serious
     - The done bit is kept from the store port handshake on, in the intake
       FIFO place and then in the slot.
     - ``+test=snoop`` (barrier held at the FIFO head while a younger and an
       older snoop are delivered), message model
   * - M2
     - Barrier B1 of thread 1 is released in cycle 3, a store follows in
       cycle 4 and barrier B2 takes B1's slot in cycle 5. The top still sees
       B1's drained report in cycle 6 and releases B2 before the store is
       acknowledged.
     - serious
     - A released slot is reused on the store bus from cycle *r* + 3.
     - ``+test=barrier`` (release, store and a new barrier of one thread in
       consecutive cycles), pipeline model

Each model was also run once in a copy with a rule deliberately broken, to
show that its checks catch the fault. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 33 15

   * - Model
     - Rule broken
     - Caught as
     - States
   * - message
     - done bit kept only from the slot, as first planned
     - deadlock
     - 563,301
   * - message
     - an allocation closes only its own thread's open entries (R3 undone)
     - invariant: one open entry per line in a bank
     - 76
   * - message
     - release without a zero outstanding count
     - barrier released before an older store was acknowledged
     - 108,775
   * - message
     - slot free again at its release, no hold-off
     - barrier arrived in a slot that the bank still holds
     - 9,926
   * - message
     - one stored blocked bit, cleared by any release of the thread (S2 undone)
     - store left before an older barrier of its thread was released
     - 150,383
   * - pipeline
     - slot hold-off one cycle short
     - barrier released before an older store was acknowledged
     - 21,847
   * - pipeline
     - an allocation closes only its own thread's open entries
     - invariant: one open entry per tag
     - 362
   * - pipeline
     - no wait for an older entry of the same line
     - line written out of port order
     - 1,834,805
   * - pipeline
     - an entry written in the previous cycle is eligible
     - not caught (full run, no error)
     - 2,520,895

The last rule is not needed at the present latencies: a dispatch request, its
answer and ``BEAT_LATENCY`` put the first SRAM read five cycles or more after
the selection, so no read can meet the last write. The rule is kept because
it costs one flop an entry and protects a faster top. In the same-line case
the pipeline model shows why the wait for an older entry matters across
threads: thread 1 sends a barrier and a store to line L, thread 0 then sends a
store to the same bytes of L, and thread 0's line must wait for thread 1's
barrier to be released, because it is younger at the store port.

4. Review of the release 1.1 plan
=================================

Release 1.1 adds spare cells and an edge keep-out and answers the weaknesses
left in release 1.0. Its plan was read once against the released project,
and the five cases below were found. Each held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Spare scan flops are stitched into the bank's chains, which already
       hold 599 to 600 of the 600 flops allowed, or stop the top's stitch on a
       clock that traces to no port. A spare flop under dont_touch stops the
       clock tree builder.
     - serious
     - Spare flops are plain flops without scan, inserted after the scan swap
       and stitch, and left out by name from the stitch, the reorder and the
       chain trace. Only the spare gates are held by dont_touch.
     - spare_01 and signoff_02 (``make checks`` scan shift, chain trace and
       spare check, sign-off structure and clocks, clock tree log)
   * - P2
     - Edge routing blockages make the top's routing step skip the M5
       obstructions over the line-buffer register files' pin columns, since
       it adds them only while the database holds none. M5 vias then land
       beside the M4 rails and routing fails.
     - serious
     - Each column's obstruction is made unless that same box stands, and
       the edge blockages are made after it, so that the ECO's second pass
       keeps both sets.
     - edge_01 (route and ECO logs), signoff_02 (sign-off routing and drc of
       the top)
   * - P3
     - A chain end fixed at the stitch is sorted again by the reorder after
       the clock tree, so a crossing entry that names one flop can again match
       nothing.
     - serious
     - The stitch chooses each chain's last flop and the reorder keeps it
       last. The crossing chain ends on ``u_apb.timeout_value[0]``, and an
       own check tests that each chain ends on its named flop.
     - chain-end check in ``make checks`` and on a faulty input (edge_01,
       signoff_02), sign-off crossings of signoff_02
   * - P4
     - A new bench run for the surviving mutants exceeds twelve runs, and
       corrupting a register file cell needs a fault hook in the macro model
       or a reach inside the design, which the bench may not use.
     - serious
     - New stimulus goes into the existing runs. Survivors that only a faulty
       macro reveals are listed with their reason, and the models stay
       fault-free.
     - mutants_01 (sign-off bench, coverage and mutants at both levels, two
       draws), signoff_02
   * - P5
     - Widening the line buffer's M5 straps as in the bank gives rail-tall M4
       via plates (M4.W.3), and full stacks over the register file columns
       take the M6 tracks where the global-route overflow sits.
     - serious
     - The bank's 24 nm plate step is used at the top too, and the stacks over
       the columns stay at two rows. The supply fix comes before the overflow
       fix.
     - top_ir_01, top_grt_02, signoff_02 and release_1.1 (sign-off ir, drc
       on two window draws, global-route overflow)

5. Review of the release 1.2 plan
=================================

Release 1.2 makes ``QUEUE_EMPTY`` count the intake and the snoop path, as a
metal-only ECO on the routed 1.1 top. Its plan was read once against the
released project, and the five cases below were found, numbered on from
those of the second review. Each held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6
     - A BIST start in traffic freezes the intake FIFO with stores in it until
       ``rst_n``. A start that also waited for the FIFO to drain would never
       come, and the bench's BIST case would end with "BIST not done" and miss
       the goal of ``FIGURE mbist_cycles``.
     - serious
     - The start keeps the condition of release 1.1, every entry and machine
       free. The new terms feed only the status register in front of the
       synchronizer, and after a start the flag reads 0 while the frozen FIFO
       holds transfers, until ``rst_n``.
     - ``+test=mbist`` (BIST with traffic before the start, and stores frozen
       through a second BIST), eco_bench_01; sign-off bench and gatesim on the
       changed top and the MBIST simulation of its final netlists, signoff_03
   * - S7
     - One snoop arrives while the L1 holds ``st_inv_ready`` low. The snoop
       FIFO passes it to the ``st_inv`` output register and its count returns
       to 0, so a flag that counts only the FIFO reads 1 while the
       invalidation waits, the hazard of R4.
     - serious
     - The snoop term covers the ``fab_snp`` input register, the FIFO and the
       ``st_inv`` output register. It is built from flops only, never from
       the FIFO's pop, which depends on ``st_inv_ready``.
     - ``+test=snoop`` (one held invalidation, then six, and a snoop taken in
       the cycle of a delivery at every phase against ``apb_pclk``),
       eco_bench_01
   * - S8
     - The plan's example of an intake state that a port shows, a barrier
       held at the FIFO head by a taken slot, leaves entry credits below full,
       so the 1.1 flag already reads 0. With every entry and machine free a
       transfer stays about three cycles in the intake, which no read
       catches.
     - minor
     - The intake FIFO is listed as visible only while a BIST request freezes
       it and as a passing state otherwise, with the reason, beside every
       other counted place (the Niccolite-STQ Interface, section 9).
     - ``+test=mbist`` (stores frozen in the intake until ``rst_n``),
       ``+test=apb`` (the store bus register's one cycle), eco_bench_01
   * - S9
     - Every ASAP7 spare cell has its pins on M1, and the frozen check files a
       via under each layer that it spans, so a frozen layers list that holds
       M1 fails at the first reconnected spare.
     - minor
     - The list holds M8, M9 and every other layer that the change leaves
       alone. Each changed mask is measured and given with its reason.
     - sign-off frozen on the changed top (signoff_03), and the layer-by-layer
       comparison of the 1.1 and 1.2 layouts (eco_01)
   * - S10
     - CI runs only the design and bench checks on the changed RTL, so the
       coverage and mutants of the design that ships are never run in CI.
     - minor
     - CI runs the changed top's coverage and mutants on the patched copy in
       place of those of the 1.1 top.
     - ``make ci`` from a fresh clone (step ``ci-bench-eco`` in release 1.2,
       and ``ci-bench-top`` on the top since the change is in the RTL),
       eco_bench_01

6. Review of release 1.3 and later changes
==========================================

Release 1.3 respins both levels from the 1.2 function to recover area and
power, with planned ring link cells, the intake held in its band and the
top's global route overflow worked at its cause. Its plan was read once
against the released project, and cases S11 to S16 below were found. Each
held for the plan as first written.

The change of the function after release 1.3 (dispatch eligibility, the BIST
fail bits, the ``ERR_STATUS`` and ``STATUS`` crossings and a synchronizer of
``apb_presetn`` into ``clk``) was reviewed by working cases through it, and
cases S17 to S19 were found. S17 and S19 held for the change as first
written, and S18 stands with its reason. The review found no fault in the
margins of the error toggles (a hold of 15.6 ns against the 10 ns
``apb_pclk`` period, a merged event at most 14.4 ns after its toggle against
at least 20 ns to the set, a lag of about 33 ns against 40 ns), in random
unit runs of the error crossing with metastable first stages resolving
either way, in the one-bit steps of the ``STATUS`` word, in the 1 ns bound
against the spread of its bits (paths of 109 to 122 ps on a routed top), in
the fail bits against ``rst_n`` at 80 offsets, or in the dispatch change
against cases S11 to S16. Sign-off runs, netlist simulation, fast-corner
timing of the crossings and the scan behaviour of the new synchronizer were
not part of this review.

The cases of both reviews are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S11
     - A placement region over the north band is a fence, which also keeps
       out the clock buffers made later. In the build that tried it
       (top_route_03) none of 1,344 clock buffers stood in the band, and
       global routing ended with 167,916 tracks of overflow.
     - serious
     - No region. The band script runs again with legalization after each
       repair that can move intake cells, and the floorplan check fails on
       any intake cell outside the band, at placement and on the final
       layout.
     - floorplan check on every build (stages place and final); the bad
       input with one intake cell moved below the band (checks_04 and, on
       the release 1.3 layout, checks_05)
   * - S12
     - Every ring flop is a scan flop whose QN net is both the ring's net and
       a chain link. Holding it from repair makes the stitch and the reorder
       fail to reconnect SI, and a shift hold miss on that link could never
       get a buffer.
     - serious
     - Only the two long nets of a bit (input buffer to D, output driver to
       the output port's buffer) and those two cells are held. The QN net
       stays free, and hold fixes go on the short nets.
     - scan stitch and reorder logs and the chain trace of the record run;
       ``make checks`` (shift through every chain); sign-off slack in shift
       and capture at both corners (signoff_04)
   * - S13
     - Feeding the third line buffer register file's M5 straps only from
       beyond its ends drops about 113 mV from one end and 28 mV (4%) from
       both, against the top's 12.6 mV.
     - serious
     - The stacks over the register file stay. Overflow is a recorded
       figure, and any relief is judged first by a hand IR estimate, then by
       the top's IR run against 1.8%.
     - top IR run at sign-off (signoff_04); global route overflow of each
       level in the run table (top_route_13_01, bank_route_13_03)
   * - S14
     - Goals on figures that sign-off does not report (global route
       overflow, ring path slack, flat slack) cannot be measured, and a goal
       that cannot run fails the whole level.
     - moderate
     - Only ``cell_area_um2``, ``power_mw`` and ``setup_slack_ns`` are
       sign-off goals. The other figures are measured by the project's own
       scripts.
     - sign-off goals at both levels (signoff_04); flat timing, ring link
       slack and floorplan checks (``make checks``, top_route_13_01)
   * - S15
     - The lock holds the bench as patched by release 1.2, while the commits
       of releases 1.0 to 1.2 hold the unpatched bench, so rebuilding an old
       release beside the lock fails its lock check.
     - moderate
     - Old releases are rebuilt from their own commits without the lock
       beside the clone, and the README says so with each release's commit.
     - the rebuild recipe and the table of releases in the README
   * - S16
     - The area levers were sized on release 1.0, while the 1.2 base has
       fewer ring repeaters and setup repair cells, so the ring lever alone
       saves far less than the top's target asks.
     - moderate
     - The breakdown of cells and of workload power is made again on the 1.2
       build before the first trial, with an expected figure for each lever.
       A target still missed after three well-founded attempts stays listed
       with its best figure.
     - base_13_01 (the 1.2 base); top_route_13_01 and bank_route_13_01 to
       bank_route_13_03 (the trials); signoff_04 (the release figures)
   * - S17
     - After an APB reset alone with the queue busy, reads in the first
       transfers return ``STATUS`` 0x4 (idle). The word takes its reset value
       until the ``clk`` side of the reset synchronizer lets go, two ``clk``
       edges after the ``apb_pclk`` side (6 of 40 reads in a sweep of the
       ``apb_presetn`` release against ``apb_pclk``).
     - moderate
     - The word takes its reset value only while both resets are low
       (power-up). After a reset of either domain alone it steps to the
       levels as they are.
     - ``+test=resets`` (case ``status_after_apb_reset`` at its end)
   * - S18
     - A store to the younger line sent one cycle before the releasing
       acknowledgment merges into the younger entry in the release cycle.
       The entry is eligible two cycles after that write, so the request
       comes 9 cycles after the acknowledgment (8 for a store two cycles
       before), against the limit of 8.
     - moderate
     - None in the RTL. An entry written in this cycle or the previous one
       stays ineligible, for the reason given in section 3, and such a store
       is contention for the 8-cycle rule. The Niccolite-STQ Interface,
       section 14, and the Niccolite-STQ Specification, section 5 (rule 8),
       give cycles 9 and 8 for it.
     - ``+test=barrier`` (the ``merge_release`` sweep at its end, with the
       latest cycle of each request)
   * - S19
     - The Niccolite-STQ Interface, section 13.3, required an eligible entry
       to be closed, while a release makes its entries eligible in the cycle
       in which it closes them.
     - minor
     - Section 13.3 and the Niccolite-STQ Specification, section 4.1, say
       closed or closed by a release in this cycle.
     - documents only
