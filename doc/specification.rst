============================
Niccolite-STQ Specification
============================

Niccolite-STQ is the store-gathering queue with cumulative barriers of one L2
slice in a 16-core server CPU. It takes stores and barriers from the eight
threads of one SMT8 core, gathers stores to the same 128-byte line, and writes
whole or partial lines to the fabric. The L1 is write-through and the memory
model is weakly ordered, so the queue may reorder stores to different lines
except where a barrier orders them. The block is built
in ASAP7 at 900 MHz as four identical hardened bank partitions (``stq_bank``,
instances ``u_bank0`` to ``u_bank3``) and a top (``stq_top``) with 20 SRAMs in
all. Its planned size is about 108,000 cells: four banks of about 23,000 cells
with ``ENTRIES`` at 16, its largest accepted value, and 16,000 cells of the
top's own (4 x 23,000 + 16,000).

What is seen at the ports and registers, and the outcome wherever requests
meet, is specified in the Niccolite-STQ Interface. Figures marked as
estimates are replaced by measured ones at the first synthesis. Both SRAM macros have only a typical timing view, so every figure
that rests on them is an estimate and takes a 10% derate.

1. Function
===========

Stores arrive on a credit port, one per cycle, each with a 50-bit real
address, 256 bits of data, 32 byte enables, the thread and the type. Two
address bits steer each store to one of four banks. Each bank holds 16 gather
entries. A store merges into an open entry of its thread for the same line,
including a store on the very next cycle, and otherwise allocates an entry.
An entry is dispatched when it is full, when its timeout expires or when a
barrier stands behind it. The top's 32 dispatch machines send each line to the
fabric as a 64-bit request followed by four 256-bit data beats after the
fabric's grant, and free it on the acknowledgment.

A barrier enters the queue as an entry in every bank. The top's barrier table
releases it when every older store of its thread has been acknowledged and
every invalidation snooped before it has reached the L1. The younger entries
of the thread wait until then. Snooped invalidations pass from the fabric to
the L1 through an 8-place FIFO.

The sustained throughput is one store a cycle in and one line every four
cycles out. The L3 ring link (288 bits each way) crosses the block west to
east and back with one retiming stage each way, which the block places and
owns.

2. Address use
==============

The real address is divided as shown below.

========== ===============================================================
Bits       Use
========== ===============================================================
[4:0]      ignored, a store carries one aligned 32-byte chunk
[6:5]      chunk within the line
[8:7]      bank
[49:9]     tag held by the bank (41 bits)
[49:7]     line address at the fabric and the L1 (43 bits)
========== ===============================================================

A bank stores the line data in SRAM rows addressed by {entry, chunk}, and the
line buffer at the top by {machine, beat}.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The block has three clocks, each with its own reset. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 18 47

   * - Clock
     - Period
     - Reset
     - Domain
   * - ``clk``
     - 1.111 ns, 10 ns in shift
     - ``rst_n``
     - everything but APB and TAP, the ring link included
   * - ``apb_pclk``
     - 10 ns
     - ``apb_presetn``
     - APB slave, configuration and error registers
   * - ``tap_tck``
     - 40 ns
     - ``tap_trst_n``
     - TAP controller and its data registers

The fabric clock runs at a quarter of the DDR5-7200 memory clock. APB and TCK
are asynchronous to it and to each other. Setup uncertainty is 35 ps and hold
uncertainty 8 ps on every clock in every mode. Clock skew in the fabric
domain stays within 100 ps across the hierarchy. The clock enters at the
middle of the south edge, and the top's tree reaches each bank's clock pin
early by that bank's own insertion delay.

The banks see only ``clk``, so no partition holds a crossing. The crossings
at the top are the configuration (``CTRL`` to ``clk`` by a handshake
qualified by a synchronized toggle), the error events (``clk`` to
``apb_pclk``, one toggle a bit), the status levels, the BIST start level
(``tap_tck`` to ``clk``) and the BIST result (``clk`` to ``tap_tck``, captured
once done is stable). Every synchronizer is the two-flop ``stq_sync``
wrapper, without reset.

3.2 Resets
----------

Every reset input is asynchronous and is synchronized in its own domain by
two flops without a reset pin, so logic is reset synchronously and scan flops
need no reset pin. The TAP alone uses asynchronous-assert flops, and it is
kept off the scan chains. Each bank takes a registered copy of the top's
synchronized ``clk`` reset. What a reset of one domain alone does is given in
the Niccolite-STQ Interface, section 10, and no port takes a transfer while
the logic behind it is in reset.

Two reset rules came from the second review. The ring retiming flops have no
functional reset and no clock gate, so the link keeps moving while the queue
alone is reset (S5). Because the store port has no ready and the fabric
channels reuse machine tags, ``rst_n`` is asserted only together with a reset
of the core's credits to zero and the cancellation of this slice's fabric
transactions (S4). The Niccolite-STQ Integration Notes, section 2, carry this
rule to the chip.

3.3 Modes
---------

The four modes have the same names in every constraint file, limits file and
script. They are listed below.

============ ==================================================================
Mode         Conditions
============ ==================================================================
``func``     functional clocks, ``test_mode`` = 0, ``scan_en`` = 0
``shift``    ``test_mode`` = 1, ``clk`` and ``apb_pclk`` at 10 ns and timed
             together from the tester, ``scan_en`` free and timed at the scan
             budget
``capture``  ``test_mode`` = 1, ``scan_en`` = 0, ``clk`` at 1.111 ns
``mbist``    functional clocks, the BIST select flops held at 1
============ ==================================================================

In ``test_mode`` the reset synchronizers are bypassed from the reset pins and
every clock gate is enabled through its test pin by ``scan_en``. ``scan_en``
is held constant in no more than three modes.

4. Units and pipeline
=====================

4.1 Bank
--------

The bank is the hardest unit. Its match-and-allocate loop closes in one
cycle, so that a store on the very next cycle to the same line merges. Its
stages are listed below.

======= ======================== ==============================================
Stage   Unit                     Work
======= ======================== ==============================================
B1      ``stq_bank_in``          register the store bus from the top
B2      ``stq_bank_match``       compare tag, thread and open state against
                                 every entry, merge or allocate, update the
                                 entry flops, register the SRAM write
B3      ``stq_bank_sram``        masked write of one 256-bit row into the four
                                 64x64 SRAMs
D1      ``stq_bank_dispatch``    select the oldest eligible entry and request a
                                 dispatch machine
D2-D5   ``stq_bank_dispatch``    after the grant, read the four rows of the line
                                 and send one beat a cycle
any     ``stq_bank_bist``        March C- engine for the four bank SRAMs
======= ======================== ==============================================

An entry holds valid, barrier, barrier slot, thread, tag, a 128-bit
byte-valid mask, its age (a 16 x 16 age matrix), a timeout count, closed and
its dispatch state. The number of entries is the parameter ``ENTRIES`` in
``stq_pkg``, planned at 16 and accepted from 12 to 16 after trial synthesis.

A store matches an entry that is valid, a store, open, and of the same tag and
thread, and only one open entry exists for a tag in a bank. A merge writes the
store's bytes by mask, so younger bytes overwrite older ones, and returns an
entry credit from B2. An allocation takes the lowest free entry as the
youngest and closes every other open entry for the same tag in the bank,
whatever its thread (R3).

An entry closes when its mask becomes full, when its timeout count reaches
its timeout (counted from allocation), when a barrier of its thread arrives,
when a store of another thread allocates for the same line, and when an older
barrier of its thread is released (R5). A close takes effect at the clock
edge that ends its cycle, so a store that hits the entry in that cycle still
merges. An entry takes the ``cfg_timeout`` value in use when it is allocated
and keeps it, so a lowered timeout can never leave an open entry behind its
count.

A store entry is blocked while an older barrier entry of its thread is
present in the bank. The blocked state is computed from the entries, not
stored, so releasing one barrier never frees entries that stand behind a
second one (S2). An entry is eligible for dispatch when it is a valid, unblocked
store entry, closed or closed by a release in this cycle, that was not
written in this cycle or the previous one,
has no older valid store entry of the same tag in the bank, is not the
outstanding request and is not in its 8-cycle back-off after a refusal. The
oldest eligible entry is selected. The three dispatch triggers of the
requirements are the only ones, so a bank full of open partial entries holds
the intake for up to one timeout (R8), and the timeout has a minimum of 8.

A bank has one dispatch request outstanding at a time. On the grant it reads
its four rows and drives the beats in four consecutive cycles, the first
``BEAT_LATENCY`` (3) edges after the grant is sampled. The entry frees after
its last read, and its credit is returned then. Credits from merges, freed
entries and released barriers are counted, and at most 3 are returned a cycle.

4.2 Top
-------

The units of the top are listed below in data-flow order.

======================= =============================================================
Unit                    Work
======================= =============================================================
``stq_intake``          store port registers, intake FIFO of 6 with credit return,
                        dropped transfers, bank steering, entry credits per bank,
                        barrier slot assignment
``stq_dispatch``        arbitration among banks, 32 dispatch machines with their
                        byte enables (128 flops each), line collision check,
                        request channel
``stq_linebuf``         four 128x64 SRAMs, row {machine, beat}, and their BIST engine
``stq_fabric_data``     data channel after the grant, in grant order
``stq_barrier``         barrier slots, snoop marks, outstanding count per thread,
                        release
``stq_snoop``           snoop FIFO of 8, L1 invalidation channel, the two snoop counters
``stq_ring``            one retiming stage each way, no reset, no clock gate
``stq_apb``             registers, error status, crossings
``stq_tap``             IEEE 1149.1 TAP with 4-bit IR
``stq_mbist``           BIST start, drain, run and result collection
======================= =============================================================

Flow control between the top and the banks uses credits and registered
signals on both sides, never a combinational ready. A bank request is refused
when its line matches a machine that has not been acknowledged. Otherwise it
waits until a machine and a line buffer window are free, and the top grants
at most once every 4 cycles over all banks, so beat streams never meet at the
line buffer's single write port. The request leaves on allocation, before the
beats are in. A machine sends its data only after its four beats are in the
line buffer and its grant has arrived, and granted machines send in grant
order.

The one exception to registered inputs is the ready of each of the block's
own valid/ready outputs (``fab_req_ready``, ``fab_dat_ready``,
``st_inv_ready``). Each drives the load enable of its output register
directly, so that a channel moves a transfer every cycle (R2). About 600 ps
are left for that path after the 445 ps or 500 ps outside.

From release 1.2 the status copy of ``QUEUE_EMPTY``, the register in front of
its synchronizer in ``stq_apb``, loads the AND of three terms. The first is
the top's empty flop (every entry credit back and every machine free), which
the BIST start reads alone. The second is ``intake_empty`` from
``stq_intake`` (store port register, FIFO and store bus register empty). The
third is ``snoop_empty`` from ``stq_snoop`` (``fab_snp`` input register,
snoop FIFO and ``st_inv`` output register empty). Both new terms are
combinational functions of ``clk`` flops only and never of a pop, which
depends on ``st_inv_ready``, so the flag's register still sees one
flop-to-flop path. The store bus register is counted because a pop takes its
entry credit at the edge that frees the FIFO place, and the empty flop sees
the credit one cycle later. Without it the flag would read 1 for that cycle
while a store enters an idle queue. The change adds no flop.

5. Ordering rules
=================

These rules are the block's main function. They were model-checked before the
bank RTL was written (section 6), and each counterexample has a testbench
case.

1. Stores from one thread to one line gather in order, and a younger store's
   bytes overwrite an older one's.
2. A barrier enters the intake FIFO like a store. At the FIFO head it takes
   one entry in every bank and one of the two barrier slots of its thread, so
   it waits for an entry credit in all four banks and a free slot. In each
   bank it closes every older open store entry of its thread and blocks every
   younger store entry of its thread until released.
3. A barrier is marked with the count of snoop handshakes at ``fab_snp`` at
   its own handshake at the store port, a snoop in the same cycle counting as
   older. A sticky done bit is set once the count of deliveries at ``st_inv``
   reaches the mark. The done bit is kept from the store port handshake on,
   in the intake FIFO place while the barrier waits there and in its slot
   afterwards, because deliveries made while the barrier waits in the FIFO
   would otherwise be missed (M1). Both counters wrap and are 5 bits
   wide, which covers the at most 10 snoops held in the FIFO and the port
   registers.
4. A bank reports a barrier drained when it holds the barrier and no older
   store entry of its thread. Barrier entries do not count (S3). The barrier
   table releases a barrier when all four banks report it drained, the
   thread has no machine waiting for an acknowledgment, its done bit is set,
   and the thread's older barrier is released in the same cycle or earlier.
   All consecutive satisfied barriers of a thread are released in the same
   cycle with one release pulse.
5. On a release each bank frees the barrier entry and closes every store entry
   of the thread younger than it. Entries that a second unreleased barrier
   still blocks stay blocked (S2).
6. A released slot is not given to a new barrier until the top's registered
   drained reports can no longer hold a report of the released barrier. With
   one register on each side of the bank boundary (release register, bank
   input register, bank drained register, top input register), a barrier
   released in cycle *r* is seen drained by the top up to cycle *r* + 3, so a
   new barrier may take the slot on the store bus in cycle *r* + 3 at the
   earliest (M2).
7. Requests for one line leave the block in port order, whatever their
   threads. A dispatch whose line matches a machine still waiting for its
   acknowledgment is refused, and within a bank an entry is not eligible while
   an older entry for the same line is present.
8. A barrier's release reaches the first younger request at the port at most 8
   cycles after the last acknowledgment arrives, without contention. The
   planned path takes 7: ack register, outstanding count, release register,
   bank input register, bank dispatch select, top dispatch input register,
   machine allocation into the request output register. It holds for a
   partial younger line because the release closes it, and for a thread with
   two consecutive barriers because both are released together (S3). A store
   that merges into the younger entry in the release cycle or the cycle
   before keeps it back until two cycles after its write, which puts the
   request in cycle 9 or 8.
9. A machine sends its data only after its four beats are in the line buffer
   and its grant has arrived.

The BIST start is a level in the TAP, cleared by a TAP reset and synchronized
into ``clk``. A rising level starts BIST only after the synchronized level has
been seen low since ``rst_n`` last ended, and a falling level aborts it (S1).
The synchronizer flops have no reset, so neither a queue reset nor a TAP reset
can make an edge that starts BIST.

6. Model checking
=================

6.1 Models
----------

Two Murphi models check the ordering rules. ``make model`` runs them outside
CI with Rumur, compiling the generated verifier with ``-O2 -mcx16`` and 4
threads. Each model checks ownership, data, order and deadlock. Idle fields
are undefined, so that states that differ only in dead fields are one state.

The message model sets every unit as an actor that exchanges messages: the
core's threads, the intake, the banks, the dispatch machines, the barrier
table, the fabric (requests, grants, data and acknowledgments) and the snoop
path to the L1. A message that its receiver does not expect in its present
state is an error. Its size is the smallest at which requests collide: two
threads, two banks that each hold one line, three entries a bank, two
machines, two barrier slots a thread, an intake of two, four transfers from
the core (any mix of stores and barriers), two snoops with one in flight, and
snoop counters that wrap at 2.

The pipeline model runs one bank cycle by cycle with its registers: the input
register (B1), match and allocate (B2), the SRAM write (B3), the age matrix,
the close rules, the dispatch select, the registered dispatch answer, the beat
reads after ``BEAT_LATENCY``, the drained report register, the release input
register and the entry credit return. The top is modelled at the bank
boundary with its registers, two machines, the barrier slots with their
hold-off and the outstanding counts. Where the top may wait any number of
cycles (dispatch answer, acknowledgment, release) it chooses freely in every
cycle, which also covers the other banks' drained reports and the snoops. Its
size is three entries, two threads, two tags, two chunks of one byte, two
machines, two barrier slots a thread and four transfers.

The properties are listed below.

================== ==================================================================
Property           Check
================== ==================================================================
ownership          one open entry for a line in a bank, one machine for a line,
                   entry and store port credits balance, no message to a unit that
                   does not expect it, no SRAM read of an entry still being written
data               a store merges only within its own barrier epoch, and once the
                   queue drains every byte of memory holds the last store written to
                   it at the store port
order              at the fabric every line's bytes grow in port order, no request
                   leaves while an older request for its line is unacknowledged, no
                   store leaves before every older barrier of its thread is released,
                   and no barrier is released before every older store of its thread
                   is acknowledged and every older snoop is delivered
deadlock           the message model never stops outside the drained end state; the
                   pipeline model never freezes (a state whose every successor is
                   itself) outside it
================== ==================================================================

6.2 Results
-----------

The results of the final models are listed below (4 threads, on the build
machine).

================= ============ ========= ==========================================
Model             States       Time      Result
================= ============ ========= ==========================================
message model     6,739,603    96 s      no error
pipeline model    2,535,047    238 s     no error
================= ============ ========= ==========================================

The models found the faults listed below. Each is fixed in the rules of
section 5 and has a testbench case, given in the Niccolite-STQ Design Review.

* M1. The plan had a barrier's done bit start in its slot, with a compare for
  equality against the delivery count. A barrier sent with no snoop in flight
  has a mark equal to the delivery count. If a younger snoop is delivered
  while the barrier still waits in the intake FIFO, the slot never sees its
  mark reached until the 5-bit count comes round, so the barrier can wait for
  ever (the message model's deadlock). The done bit is now kept from the
  store port on.
* M2. With a slot reused one cycle sooner than rule 6 allows, the new barrier
  is released on the stale drained report of the old one, before the store
  between them is acknowledged. In the counterexample thread 1 sends barrier
  B1 in cycle 0, B1 is released in cycle 3, a store follows in cycle 4 and
  barrier B2 takes B1's slot in cycle 5. The top still sees B1's drained
  report in cycle 6 and releases B2.

Each model was also seen to fail once on a deliberately broken rule, in a copy
outside the repository. The broken rules and what caught them are recorded in
the Niccolite-STQ Design Review, section 3.

6.3 Decisions and limits
------------------------

Writing the models settled the following points, which the RTL follows.

* A merge and a close of the same entry in one cycle (timeout, release) both
  happen: the store's bytes are in the line, and the entry is closed from the
  next cycle.
* A release acts on the entries present at the start of its cycle. A store
  that allocates in that cycle is not closed by it.
* An entry freed in a cycle (last beat read, barrier released) is not
  allocated again in the same cycle.
* The bank may send its next dispatch request in the cycle in which it sees
  the registered answer to the previous one.
* The slot for a new barrier is chosen from the slot states at the start of
  the cycle.
* The top decides a dispatch answer on its registered state at the start of
  the cycle. A machine freed by an acknowledgment serves from the next cycle,
  and a grant also needs the line buffer window free.

The models leave out the following, and the testbench covers them instead:
the 8-cycle release latency and every other timing figure, the intake FIFO
depth of 6 and the credit loop, more than two threads, entries, machines or
transfers, the line buffer and its ports, the grant order of the data channel
(the message model keeps it, the pipeline model sends data at once), reserved
types, empty byte enables, protocol errors from the fabric, resets and BIST.
The pipeline model closes at most one entry by timeout a cycle, treats the
timeout and the refusal back-off as free choices (a back-off of 1 cycle
stands in for 8), and sends lines of two one-byte chunks, so a full line is
two chunks. The message model treats any close as a free choice and merges
the beat transfer into the grant.

7. Memories
===========

Every SRAM sits behind a wrapper with its own behavioural model, because the
kit's macro models have the wrong ports. The macros are listed below.

====================== ============================= ====== ============ ===========
Macro                  Use                           Count  Size (um)    Power (mW)
====================== ============================= ====== ============ ===========
``fakeregfile_64x64``  line data, 4 a bank, masked   16     8.36 x 28.0  1.2
``fakeregfile_128x64`` line buffer, mask tied on     4      8.36 x 33.6  1.6
====================== ============================= ====== ============ ===========

Read data appears after the rising edge that samples the read enable. A bank's
first read of an entry comes at least two cycles after its last accepted
write, so no read meets a write to the same row. BIST destroys the contents,
and the block needs ``rst_n`` after it.

8. Floorplan
============

8.1 Arrangement
---------------

The floorplan follows the data flow from north to south. A thin north band
holds the intake under the store port pins. The four banks stand in one row
below it, in address order from west to east, with channels of at most 12 um
between them. A south band holds the rest of the top (dispatch machines,
barrier table, line buffer SRAMs, fabric interface, APB, TAP and BIST control)
above the fabric, APB, TAP and scan pins. Each bank takes its store bus on its
north edge and sends its dispatch beats, drained reports and BIST results
from its south edge, so neither bus crosses a bank.

The ring link crosses west to east on M6 over the banks at the height of its
own pins, and its 576 retiming flops are placed in the centre channel between
``u_bank1`` and ``u_bank2`` at the same height, so every bit runs straight.
The store bus is spread west to east on M6 over the north part of the banks
and drops to each bank's north pins. At routing it may also take M4 and M5,
so that it reaches those pins on M5 from the north band (run
``top_grt_02``). Inside a bank the four SRAMs stand in one
column along one side edge, pin side toward the logic, with room for hold
buffers at the pins. All four banks have the same orientation.

8.2 Sizes
---------

The plan sized the block from estimates (a bank of 23,000 cells, 62 x 129 um,
and a die of 272 x 181 um). The first synthesis and placement replaced them
with the measured sizes below, from the runs ``bank_place_01`` and
``top_route_02`` of the run records.

=============================== ================ ================================================
Item                            Size             Derivation
=============================== ================ ================================================
bank cells                      16,556           first synthesis, 4,800 of them flops; the plan
                                                 estimated 23,000 and 4,100
entries per bank                16               the largest accepted value, nearest to the
                                                 planned 23,000 cells
bank standard cell area         3,820 um2        after the scan flops are swapped in
bank SRAM column                8.36 x 112 um    four 64x64 macros of 28.0 um on the east edge,
                                                 1 um halo and a 3 um strip for hold buffers
bank outline                    57.456 x 129.6   54% utilization of the core with the column,
                                um               height set by the column with margins
top cells                       about 23,800     own logic without the banks, 11,400 flops;
                                                 the plan estimated 16,000 to 22,000
north band                      21.6 um          one M6 track (64 nm) for each of the 336 store
                                                 bus bits across the banks' north edges; the
                                                 intake alone needs 11.9 um at 54%
south band                      39.96 um         128x64 macros of 33.6 um from y = 2.16 um,
                                                 with halos
channels                        2.16, 11.664,    the side channels are two row halos (no bank
                                2.16 um          has side pins), the centre one holds the ring
                                                 flop column
die height                      193.32 um        21.6 + 129.6 + 39.96 + margins of 1.08 um
die width                       289.98 um        1.5 x 193.32; the bank row takes 245.8 um and
                                                 the side margins hold the ring port buffers
outline ratio                   1.50             289.98 / 193.32
=============================== ================ ================================================

The north band was first sized for the intake alone (11.88 um, run
``top_place_01``). The router then found more store bus nets than M6 tracks
along the banks' north edges, so the band now holds one track for each bit
(run ``top_route_01``).

A bank has about 746 boundary pins. The north edge takes the store bus and
credit return (339 pins in 57.5 um), and the south edge takes the dispatch bus,
the barrier reports and releases, configuration, BIST and scan (about 405
pins).

The outline of both levels is frozen as given above. Each level's die area is
held to the goal listed below, and the measured area is taken from the die
area of its final DEF (runs ``bank_route_03`` and ``top_route_03``).

============ ================= ================= ===================
Level        Outline (um)      Die area (um2)    Goal (um2)
============ ================= ================= ===================
``stq_bank`` 57.456 x 129.6    7,446.3           at most 7,450
``stq_top``  289.98 x 193.32   56,058.9          at most 56,100
============ ================= ================= ===================

8.3 Pins and layers
-------------------

The pins are placed by edge as listed below.

======= ======================================================== =======
Edge    Pins                                                     Count
======= ======================================================== =======
north   ``st_`` (store port, credit, L1 invalidation)            390
south   ``fab_``, ``apb_``, ``tap_``, ``scan_``, ``test_mode``,  about 610
        ``clk``, ``rst_n``
west    ``ring_eastbound_in``, ``ring_westbound_out``            576
east    ``ring_westbound_in``, ``ring_eastbound_out``            576
======= ======================================================== =======

Banks route on M1 to M5 and expose their grid on M5. The top routes signals on
M2 to M7, and only the supply uses M8 and M9. On M6 the ring link (576 tracks)
and the store bus (337) take less than half of the 2,000 horizontal tracks over
a bank's height at the 64 nm pitch.

9. Power
========

VDD and VSS bumps lie on a 50 um grid each over the whole outline (6 x 4 VDD
and 5 x 4 VSS bumps on this outline). The two grids share their rows, which
lie as near the banks' centre line as the outline allows, and the VSS grid is
offset by half a pitch in x. Sign-off is given the bumps as power sources. The IR drops of a bank
and of the top add, so the static IR drop limit is shared between the levels
as listed below.

================ ================ =====================================
Level            Limit per rail   Basis
================ ================ =====================================
``stq_bank``     0.6%             share of 2.4%
``stq_top``      1.8%             share of 2.4%
sum              2.4%             at the sustained workload's power
sum x 1.25       3.0%             at 1.25 times that power
================ ================ =====================================

The first split gave 0.8% to a bank and 1.6% to the top. The routed bank
measured 0.34% (run ``bank_route_03``), and the top's analysis carries each
bank's current along the bank's own M5 straps to the top's via stacks, a
stretch that the bank's analysis does not count because it feeds the bank at
those straps. So 0.2% moved from the bank's share to the top's, and the sum is
unchanged.

For the analysis each 64x64 SRAM counts 1.2 mW and each 128x64 counts 1.6 mW,
25.6 mW for the 20 macros. The logic's power comes from the activity of the
testbench's sustained workload.

10. Test
========

Scan is full, except for the TAP and the layout's spare flops, which stay off
the chains. Chains are ordered by placement, at most 600 flops long and
balanced within 2% at each level. The chains are listed below
(estimates until the flops are counted).

========== ======== ============= ===================================================
Level      Chains   Flops         Ports
========== ======== ============= ===================================================
bank       8        about 4,100   ``scan_in[7:0]``, ``scan_out[7:0]`` of the bank
top        20       about 11,000  ``scan_in[51:32]``, ``scan_out[51:32]``
========== ======== ============= ===================================================

Bank *b* chain *c* goes straight to top pins ``scan_in[8b+c]`` and
``scan_out[8b+c]``. Each bank chain ends in a lockup latch before its
``scan_out``, and every chain that crosses from ``clk`` to ``apb_pclk`` has a
lockup latch at the crossing. Clock gates are ICG cells behind the
``stq_clock_gate`` wrapper.

Memory BIST is RTL. Each bank's engine tests its own four SRAMs, so no at-speed
BIST path crosses a partition boundary, and the top's engine tests the line
buffer. A TAP instruction starts it and another reads a done bit and one fail
bit for each of the 20 macros (the Niccolite-STQ Interface, section 11). On the
request the intake stops taking transfers from its FIFO and returning
credits, and the engines run once every entry and machine is empty. The
start waits for nothing else, because the request freezes the FIFO with
whatever it holds until ``rst_n``, and a start that waited for the FIFO would
never come. From release 1.2 ``QUEUE_EMPTY`` therefore reads 0 after a start
while the frozen FIFO holds transfers, until ``rst_n``. March C-
takes about 10 operations a row, 1,300 cycles for the 128 rows of the line
buffer, and the TAP access about 80 TCK cycles, so the run from TAP reset to a
pass read takes about 4,500 fabric cycles (estimate) against 20,000.

11. Budgets
===========

Port delays count from the mean clock arrival at the registers, with 5% OCV
and the uncertainty on top. The budgets are listed below.

============================ ===============================================================
Item                         Budget
============================ ===============================================================
clock uncertainty            35 ps setup, 8 ps hold, every clock and mode
store port                   500 ps outside, both directions
fabric                       445 ps outside for inputs, 555 ps for outputs
ring link                    555 ps outside at each edge, about 500 ps of wire and cells
                             each side of the retiming flop
APB, TAP, scan               4 ns, 16 ns, 4 ns outside
bank boundary                every bank port is a flop, half a cycle on each side
intake credit loop           5 cycles from a FIFO pop to that credit's store leaving the
                             FIFO, covered by a depth of 6
release to request           7 cycles planned, 8 allowed
hold buffers                 under 10% of cell area
Vt mix                       SLVT at most 35% of cells, LVT free
cells (estimate)             23,000 a bank with ``ENTRIES`` at 16 and 16,000 of the top's
                             own, about 108,000 in all; the top's flops suggested nearer
                             22,000 of its own (R11)
============================ ===============================================================

12. Figures
===========

The testbench prints the figures below as ``FIGURE name value`` lines, which
sign-off reads.

==================== ================================================== ===========
Figure               Measured                                           Goal
==================== ================================================== ===========
``store_rate``       stores taken a cycle over 2,000 cycles or more      >= 0.995
``line_rate``        lines leaving ``fab_dat`` a cycle, same window     >= 0.2488
``release_cycles``   last acknowledgment to first younger request       <= 8
``mbist_cycles``     fabric cycles from TAP reset to a pass read back   <= 20,000
==================== ================================================== ===========

The project's own scripts measure utilization, channel width, outline ratio,
pin sides, SLVT share, hold buffer area, flat timing and flat skew across the
hierarchy, scan chain length and balance with a shift simulation, the
four-state reset check and the TAP-to-BIST simulation on the final netlists.
