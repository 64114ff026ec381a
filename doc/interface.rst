==============================
Niccolite-STQ Interface
==============================

Niccolite-STQ is the store-gathering queue of one L2 slice. It takes stores and
barriers from the eight threads of one core on a credit port, gathers stores to
the same 128-byte line in four bank partitions (``stq_bank``), and writes whole
or partial lines to the fabric. A barrier holds back the younger stores of its
thread until every older store of that thread has been acknowledged by the
fabric and every invalidation snooped before it has reached the L1. This
document specifies what is seen at the ports of ``stq_top`` and of
``stq_bank``, fully enough to verify the block from. The architecture, timing
and layout are in the Niccolite-STQ Specification.

1. Conventions
==============

Every functional port belongs to the fabric clock ``clk`` unless the tables
say otherwise. Cycle *c* is the ``clk`` period that ends at rising edge *c*. A
signal is "in cycle *c*" when it is stable before edge *c*, and edge *c*
samples it. A transfer on a valid/ready channel happens in cycle *c* when
valid and ready are both high in cycle *c*. A pulse is high for exactly one
cycle. Bit 0 of every bus is its least significant bit.

The 50-bit real address is used as follows.

========== ====================================================================
Bits       Use
========== ====================================================================
[4:0]      ignored, because a store carries one aligned 32-byte chunk
[6:5]      chunk of the line
[8:7]      bank (``u_bank0`` to ``u_bank3``)
[49:9]     tag held by the bank (41 bits)
[49:7]     line address sent to the fabric (43 bits, equal to {tag, bank})
========== ====================================================================

Byte *i* of a store is ``st_data[8*i+7:8*i]`` and is written when
``st_be[i]`` is 1. Byte *k* of a line (0 to 127) is byte *k* mod 32 of chunk
*k*/32.

2. Top ports
============

The ports of ``stq_top`` are listed below by interface. The clock column
names the clock whose edge samples an input or launches an output. The ring
link is listed in section 8 and the test ports in section 12.

.. table:: Functional ports of stq_top

   ================== ===== ====== ========= =====================================================
   Port               Dir   Width  Clock     Meaning
   ================== ===== ====== ========= =====================================================
   ``clk``            in    1      none      fabric clock, 900 MHz
   ``rst_n``          in    1      async     queue reset, active low, synchronized inside
   ``st_valid``       in    1      clk       a store or barrier is sent this cycle
   ``st_type``        in    2      clk       00 store, 01 barrier, 10 and 11 reserved
   ``st_thread``      in    3      clk       thread of the core (0 to 7)
   ``st_addr``        in    50     clk       real address
   ``st_data``        in    256    clk       one 32-byte chunk of store data
   ``st_be``          in    32     clk       byte enables of ``st_data``
   ``st_credit``      out   1      clk       pulse: one store port credit returned
   ``st_inv_valid``   out   1      clk       an L1 invalidation is offered
   ``st_inv_addr``    out   43     clk       line address to invalidate
   ``st_inv_ready``   in    1      clk       the L1 takes the invalidation
   ``fab_req_valid``  out   1      clk       a write request is offered
   ``fab_req``        out   64     clk       write request (section 4.1)
   ``fab_req_ready``  in    1      clk       the fabric takes the request
   ``fab_gnt_valid``  in    1      clk       a data grant is offered
   ``fab_gnt_tag``    in    5      clk       machine whose data may be sent
   ``fab_gnt_ready``  out   1      clk       the block takes the grant
   ``fab_dat_valid``  out   1      clk       a data beat is offered
   ``fab_dat``        out   256    clk       beat data, one chunk of the line
   ``fab_dat_be``     out   32     clk       byte valid bits of the beat
   ``fab_dat_tag``    out   5      clk       machine that sends the beat
   ``fab_dat_last``   out   1      clk       the fourth beat of the line
   ``fab_dat_ready``  in    1      clk       the fabric takes the beat
   ``fab_ack_valid``  in    1      clk       an acknowledgment is offered
   ``fab_ack_tag``    in    5      clk       machine acknowledged
   ``fab_ack_err``    in    1      clk       the write failed at the fabric
   ``fab_ack_ready``  out   1      clk       the block takes the acknowledgment
   ``fab_snp_valid``  in    1      clk       a snooped invalidation is offered
   ``fab_snp_addr``   in    43     clk       line address of the invalidation
   ``fab_snp_ready``  out   1      clk       the block takes the snoop
   ``apb_pclk``       in    1      none      APB clock, 100 MHz, asynchronous to ``clk``
   ``apb_presetn``    in    1      async     APB reset, active low, synchronized inside
   ``apb_psel``       in    1      apb_pclk  APB3 select
   ``apb_penable``    in    1      apb_pclk  APB3 enable (access phase)
   ``apb_pwrite``     in    1      apb_pclk  APB3 write
   ``apb_paddr``      in    12     apb_pclk  APB3 byte address
   ``apb_pwdata``     in    32     apb_pclk  APB3 write data
   ``apb_prdata``     out   32     apb_pclk  APB3 read data
   ``apb_pready``     out   1      apb_pclk  APB3 ready, from a flop
   ``apb_pslverr``    out   1      apb_pclk  APB3 error, unmapped address
   ``tap_tck``        in    1      none      test clock, 25 MHz, asynchronous to ``clk``
   ``tap_trst_n``     in    1      async     TAP reset, active low, asynchronous
   ``tap_tms``        in    1      tap_tck   TAP mode select, sampled on the rising edge
   ``tap_tdi``        in    1      tap_tck   TAP data in, sampled on the rising edge
   ``tap_tdo``        out   1      tap_tck   TAP data out, changes on the falling edge
   ================== ===== ====== ========= =====================================================

Every functional output comes from a flop. Every functional input is
registered before use, except ``fab_req_ready``, ``fab_dat_ready`` and
``st_inv_ready``. Each of these drives the load enable of its channel's output
register directly, so that the channel can move a transfer in every cycle.

3. Store port
=============

3.1 Transfers and credits
-------------------------

A transfer is ``st_valid`` high in a cycle. There is no ready signal. The core
may send only while it holds a credit, and every transfer uses one credit,
whatever its type. The block holds six credits (an intake FIFO of six places).
``st_credit`` pulses once for each credit returned, and a credit is returned
when its transfer leaves the intake FIFO, whether it is passed to the banks or
dropped.

After ``rst_n`` ends, the core holds no credit and the block returns its six
credits in six consecutive cycles. Let edge *E* be the first edge that samples
``rst_n`` high. The first credit pulse is in cycle *E* + 3 at the latest. The
core must set its credit count to zero while ``rst_n`` is low (section 10.1).

The credit loop is 5 cycles (credit register, one cycle in the core, store
port register, FIFO write, FIFO read), so six credits sustain one transfer a
cycle. With every bank able to take the stores, the accepted rate over 2,000
cycles or more is given in section 14.

3.2 Stores and barriers
-----------------------

A store (``st_type`` = 00) writes the bytes of ``st_data`` whose enables are
set, in the chunk ``st_addr[6:5]`` of the line ``st_addr[49:7]``. A barrier
(``st_type`` = 01) orders the thread's stores, and its address, data and byte
enables are ignored. Transfers leave the intake FIFO in port order, and the
FIFO head blocks every later transfer while it waits.

A store leaves the FIFO when its bank has a free entry. A barrier leaves when
every bank has a free entry and its thread has a free barrier slot. Each
thread has two barrier slots, so a third unreleased barrier of a thread waits
at the FIFO head and holds up every later transfer until the oldest of the
thread is released.

3.3 Transfers that are dropped
------------------------------

Three kinds of transfer are dropped. The table gives what each does.

.. table:: Dropped transfers

   ============================== ============================== ============= ==================
   Transfer                       Where it is dropped            Credit        Error bit
   ============================== ============================== ============= ==================
   store sent with the FIFO full  store port register            not returned  ``STORE_OVERFLOW``
   reserved type (10 or 11)       FIFO head, in one cycle        returned      ``BAD_TYPE``
   store with ``st_be`` all zero  FIFO head, in one cycle        returned      none
   ============================== ============================== ============= ==================

A store sent without a credit while the FIFO still has room cannot be told
apart from a legal one, so it is accepted. A dropped transfer changes no
entry, machine or barrier and takes no part in ordering.

3.4 Gathering
-------------

Each bank gathers the stores of one thread to one line into an open entry. A
store merges when its bank holds an open entry of the same thread for the same
line. Its enabled bytes overwrite the entry's bytes, so the younger store wins.
Otherwise it allocates a new entry. A store in the very next cycle to the same
line merges into the entry that the previous store allocated or updated.

An entry closes (takes no more stores) in the following cases:

* its 128 bytes are all valid (the line is full);
* its timeout count, started at allocation, reaches the ``CTRL.TIMEOUT``
  value (section 9);
* a barrier of its thread arrives in the bank;
* a store of another thread allocates an entry for the same line in the bank;
* a barrier of its thread that is older than the entry is released.

A close takes effect at the end of the cycle in which its cause occurs, so a
store in that cycle still merges (section 6). A closed entry is sent to the
fabric when no older barrier of its thread is unreleased and no older store
entry for the same line is present in its bank. Four stores of one thread to
the four chunks of one line in consecutive cycles therefore make one full-line
request.

4. Fabric channels
==================

Each dispatched line uses one of 32 dispatch machines, and the machine index
is the 5-bit tag of every fabric channel. A machine is allocated when its line
is dispatched and freed by the acknowledgment. Its states, in order, are free,
requested, granted (with its beats arriving in the line buffer), sending and
waiting for the acknowledgment.

4.1 Request
-----------

A request is offered on ``fab_req_valid`` when a machine is allocated, before
its data is in the line buffer. Requests leave in allocation order and are held
until ``fab_req_ready``. The fields of ``fab_req`` are listed below.

.. table:: Fields of fab_req

   ========== ======= ============================================================
   Bits       Field   Meaning
   ========== ======= ============================================================
   [42:0]     line    line address, ``st_addr[49:7]`` of its stores
   [47:43]    tag     dispatch machine (0 to 31)
   [50:48]    thread  thread whose stores the line holds
   [51]       full    1 when all 128 bytes are valid
   [63:52]    zero    always 0
   ========== ======= ============================================================

Every request carries at least one valid byte, because only stores with
enabled bytes reach a bank. Four stores of one thread to the four chunks of one
line that meet no close cause between them give exactly one request, with
``full`` set.

4.2 Grant
---------

A grant (``fab_gnt_valid`` with ``fab_gnt_tag``) allows one machine to send
its data. ``fab_gnt_ready`` is high whenever the queue is out of reset, so a
grant is always taken. A grant is valid when its machine has made its request
transfer in an earlier cycle or the same cycle and has not been granted since.
Any other grant is dropped and sets ``BAD_GNT_TAG``. The fabric may grant
machines in any order.

4.3 Data
--------

A granted machine sends four beats on ``fab_dat`` (chunk 0, 1, 2, 3 in that
order) with ``fab_dat_tag`` equal to its tag and ``fab_dat_last`` high on the
fourth. ``fab_dat_be`` carries the byte valid bits of the chunk. Bytes whose
bit is 0 carry no defined value, and a partial line still sends four beats.
A machine starts only when its four beats are in the line buffer and its grant
has arrived. Granted machines send in grant order, and the beats of two lines
never interleave. With ``fab_dat_ready`` high, the four beats of one line go
in four consecutive cycles.

4.4 Acknowledgment
------------------

An acknowledgment (``fab_ack_valid`` with ``fab_ack_tag``) frees a machine
that has sent its last beat, in an earlier cycle or the same cycle.
``fab_ack_ready`` is high whenever the queue is out of reset. An
acknowledgment for a machine that has not sent its last beat is dropped and
sets ``BAD_ACK_TAG`` alone, also when ``fab_ack_err`` is 1. An acknowledgment
with ``fab_ack_err`` = 1 frees its machine like any other, counts for ordering
as done, and sets ``ACK_ERROR``. The line is not sent again.

4.5 Snooped invalidation and L1 invalidation
--------------------------------------------

A snoop (``fab_snp_valid`` with ``fab_snp_addr``) enters an 8-place FIFO and
is passed to the L1 on ``st_inv_valid`` with ``st_inv_addr`` equal to
``fab_snp_addr``. Every snoop taken is delivered exactly once, in the order
taken. ``fab_snp_ready`` is low while the FIFO and its port registers have no
room, and no snoop is ever dropped. While ``st_inv_ready`` stays low the block
holds at most 9 snoops (8 in the FIFO and one in the ``st_inv`` output
register), so it takes 9 into an empty path and then holds ``fab_snp_ready``
low. Snoops do not look up or change entries or machines. Their only effect on
the queue is through barriers (section 5).

5. Ordering rules
=================

The rules below hold at the ports for every legal sequence of inputs. The
reference model of the testbench checks each of them.

1. Stores of one thread to one line gather in port order, and within one
   request the byte of the youngest store wins.
2. Requests for one line leave on ``fab_req`` in the port order of their
   stores, whatever their threads. No request for a line is offered while an
   earlier request for the same line has not been acknowledged. Applied in
   request order, the lines of one address therefore leave memory with the
   bytes of the last store at the store port.
3. A barrier is released when every older store of its thread has been
   acknowledged and every snoop taken at ``fab_snp`` before or in the cycle of
   the barrier's transfer at the store port has been delivered on ``st_inv``.
   No request holding a store of the thread younger than the barrier is
   offered on ``fab_req`` before the barrier is released.
4. Barriers of one thread are released in port order. Consecutive barriers
   whose conditions hold are released together.
5. A barrier's release reaches the first younger request within 8 cycles
   without contention (section 14).

Requests of different lines are in a free order, except as rule 3 fixes it.
Stores of different threads to different lines are not ordered by the block.

6. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table:: Outcomes of meeting requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Stores of several threads to one line
     - Each thread gathers in its own entry. An allocation closes every other open entry for the line in the bank. The line's requests leave in port order, one at a time (rule 2), so the bytes of the last store at the port win.
   * - A store hits an entry in the cycle the bank selects a dispatch
     - They never meet on one entry. A closed entry takes no store, and an entry written in a cycle is not eligible in that cycle or the next, so the selection takes another entry or none.
   * - A store merges into an entry whose timeout expires in that cycle
     - The store merges and its bytes are sent. The entry closes at the end of the cycle.
   * - A store merges into an entry that a release closes in that cycle
     - The store merges. The entry closes at the end of the cycle and is eligible two cycles later.
   * - A store allocates in the cycle its thread's older barrier is released
     - The new entry is not blocked by that barrier and stays open.
   * - Barrier and snoop transfers in one cycle
     - The snoop counts as older. The barrier waits until that snoop has been delivered on ``st_inv``.
   * - Snoop taken in the cycle after the barrier
     - It counts as younger, and the barrier does not wait for it.
   * - Snoop delivered while a barrier still waits in the intake FIFO
     - The delivery counts, whether the snoop is older or younger than the barrier. The barrier waits only until its older snoops are delivered.
   * - Two barriers of one thread
     - They take the two slots and are released in order. A store between them leaves after the first release and is acknowledged before the second. Stores behind the second wait for the second.
   * - Both barriers of a thread satisfied at once
     - Released in the same cycle by one release pulse.
   * - Third unreleased barrier of a thread
     - Waits at the FIFO head until a slot is free, holding up every later transfer.
   * - Release and a new barrier of that thread
     - The new barrier takes the other slot if it is free, or else waits. A released slot is reused only after a hold-off of a few cycles. Stores between the two barriers become eligible, and stores behind the new barrier wait for it.
   * - Grant with a bad tag
     - Taken and dropped. ``BAD_GNT_TAG`` is set and no machine changes.
   * - Acknowledgment with a bad tag
     - Taken and dropped. ``BAD_ACK_TAG`` is set and no machine or count changes.
   * - Store without a credit, reserved type, empty byte enables
     - As in section 3.3.
   * - Requests of several banks for a machine
     - The order among banks is free. A bank is answered once a machine and a line buffer window are free.
   * - Dispatch of a line that a machine still holds
     - Refused until the machine is acknowledged. The bank tries its other eligible entries, and retries the refused one after 8 cycles.
   * - Grants for several machines
     - The data follows in grant order.
   * - Error event and a clearing write of the same bit
     - The bit stays set. An event in the ``apb_pclk`` cycle of the clearing write wins.
   * - ``CTRL`` write while entries are open
     - An entry takes the timeout in use when it is allocated and keeps it. A write changes only the entries allocated after the new value is in use.

7. Barriers
===========

A barrier takes one entry in every bank. In each bank it closes every older
open store entry of its thread. A store entry of a thread is blocked while an
older barrier of the same thread is present in its bank, and a blocked entry
is not dispatched. A release closes every entry of the thread younger than the
released barrier. An entry that an older unreleased barrier still blocks
stays blocked. A release sends no transfer to the fabric and returns the
barrier's entry in every bank.

8. Ring link
============

The L3 ring link crosses the block in both directions through one retiming
flop stage each way. The table lists its ports.

.. table:: Ring link ports

   ======================= ===== ====== ===== ====== =====================================
   Port                    Dir   Width  Clock Edge   Meaning
   ======================= ===== ====== ===== ====== =====================================
   ``ring_eastbound_in``   in    288    clk   west   link into the block, eastbound
   ``ring_eastbound_out``  out   288    clk   east   the same, one cycle later
   ``ring_westbound_in``   in    288    clk   east   link into the block, westbound
   ``ring_westbound_out``  out   288    clk   west   the same, one cycle later
   ======================= ===== ====== ===== ====== =====================================

The value sampled from ``ring_eastbound_in`` at edge *c* appears on
``ring_eastbound_out`` in cycle *c* + 1, and the same holds westbound. The
retiming flops have no functional reset and no clock gate, so the link moves
data in every cycle while ``rst_n``, ``apb_presetn`` or ``tap_trst_n`` is low
and while BIST runs. In scan shift the flops are part of the chains.

9. APB registers
================

The APB3 slave runs on ``apb_pclk``. ``apb_pready`` is high in the access
phase of every transfer, so a transfer takes no wait state, except one that
starts right after the APB reset (section 10.2). ``apb_paddr[1:0]`` are
ignored. The registers are listed below.

.. table:: APB register map

   ======== ============== ====== ============= ===================================================
   Address  Name           Access Reset         Contents
   ======== ============== ====== ============= ===================================================
   0x000    ``ID``         RO     0x5354_5101   block identifier
   0x004    ``CTRL``       RW     0x0000_0040   [11:0] ``TIMEOUT`` in ``clk`` cycles, minimum 8
   0x008    ``ERR_STATUS`` W1C    0x0000_0000   [4:0] error bits (table below)
   0x00C    ``STATUS``     RO     0x0000_0004   [0] ``BIST_RUNNING``, [1] ``BIST_DONE``, [2] ``QUEUE_EMPTY``
   ======== ============== ====== ============= ===================================================

Unused bits read 0 and ignore writes. A write of ``TIMEOUT`` below 8 stores
8. A write to ``ID`` or ``STATUS`` is ignored and completes without error. An
access to any other address reads 0, changes nothing and ends with
``apb_pslverr`` high.

The error bits are set by the events in the following table. Each bit stays
set until a write of 1 to it clears it.

.. table:: ERR_STATUS bits

   ==== ================== ==============================================================
   Bit  Name               Set when
   ==== ================== ==============================================================
   0    ``STORE_OVERFLOW`` a transfer arrives at the store port while the FIFO is full
   1    ``BAD_TYPE``       a transfer of type 10 or 11 reaches the FIFO head
   2    ``BAD_GNT_TAG``    a grant names a machine that has not requested, or is granted
   3    ``BAD_ACK_TAG``    an acknowledgment names a machine that has not sent its data
   4    ``ACK_ERROR``      an acknowledgment that frees its machine has ``fab_ack_err`` = 1
   ==== ================== ==============================================================

An event is visible in ``ERR_STATUS`` to a read whose setup phase begins 4
``apb_pclk`` cycles or more after the ``clk`` cycle of the port transfer that
causes the event (for ``BAD_TYPE``, the cycle of the transfer's credit
pulse). Several events of one bit in a short time may set it once. A
``TIMEOUT`` write is in use in the ``clk`` domain within 7 ``apb_pclk``
cycles after the APB transfer ends, because the value crosses with a
handshake that is repeated about every 4 ``apb_pclk`` cycles.

``BIST_RUNNING`` is 1 from an accepted BIST start until the engines finish or
are aborted. ``BIST_DONE`` is 1 when every engine has finished and the start
level is still high. ``QUEUE_EMPTY`` is 1 only when every bank entry and every
dispatch machine is free, the intake holds no transfer and no snoop is held on
its way to the L1. The intake counts its store port register, its FIFO and its
store bus register to the banks. The snoop path counts the ``fab_snp`` input
register, the snoop FIFO and the ``st_inv`` output register. A BIST run holds
none of these places and is not counted, so the flag can read 1 while
``BIST_RUNNING`` is 1. The block is idle when ``QUEUE_EMPTY`` is 1 and
``BIST_RUNNING`` is 0. After a BIST start the flag reads 0 while the frozen
FIFO holds transfers, until ``rst_n`` (section 11.2).

``STATUS`` crosses to ``apb_pclk`` as one word that changes at most one bit in
a ``clk`` cycle, so a read returns only a combination of the three bits that
the ``clk`` side held. Where several bits change together, the changes toward
work (``BIST_RUNNING`` or ``BIST_DONE`` rising, ``QUEUE_EMPTY`` falling) pass
first. A read therefore shows the block idle only when the ``clk`` side was
idle. At the end of a run ``BIST_DONE`` rises one ``clk`` cycle before
``BIST_RUNNING`` falls. A read can then return both bits at 1, but never shows
the finished run as neither running nor done. Each bit follows its ``clk``
level within the same 4 ``apb_pclk`` cycles, counted from the ``clk`` cycle in
which the level changes.

A place counts for a port only while it alone holds the flag at 0 for long
enough to reach a read through the synchronizer. The table below gives this
for each place, with every other place empty.

.. table:: Places counted by QUEUE_EMPTY

   ============================ ============================================== ==========================================
   Place                        Holds a transfer alone                         Seen at a port
   ============================ ============================================== ==========================================
   bank entries and machines    until the line is acknowledged                 yes
   ``st_inv`` output register   as long as ``st_inv_ready`` is low             yes
   intake FIFO                  until ``rst_n`` while a BIST request freezes   only after a BIST start
                                it, otherwise for one cycle
   store bus register           one cycle, while the entry credit that the     only by a read whose synchronizer edge
                                store took reaches the empty flag              falls in that cycle
   ``fab_snp`` input register   one cycle, when the held invalidation leaves   only by a read whose synchronizer edge
                                in the cycle of the snoop handshake            falls in that cycle
   snoop FIFO                   one cycle after a write into the empty FIFO    only by a read whose synchronizer edge
                                while the output register is empty             falls in that cycle
   store port register          only in the first cycle of a transfer into     no
                                an idle queue
   ============================ ============================================== ==========================================

With every entry and machine free a transfer spends about three cycles in
the intake, one in each register, so no read can tell whether the flag
counted it except while a BIST request freezes the FIFO, or in the one
cycle of the store bus register. Without the store port register the flag
would only fall one cycle later, inside the lag above, so no port can show
that place.

10. Resets
==========

10.1 Queue reset
----------------

``rst_n`` is asserted asynchronously and synchronized to ``clk`` inside. It
must be held low for at least 8 ``clk`` cycles. A transfer offered in the
first 3 cycles after ``rst_n`` falls may or may not be taken (the order is
free). From then until reset ends no port of the ``clk`` domain takes a
transfer: ``st_credit``, ``st_inv_valid``, ``fab_req_valid``,
``fab_dat_valid``, ``fab_gnt_ready``, ``fab_ack_ready`` and ``fab_snp_ready``
are 0 and ``st_valid`` is ignored.

A queue reset clears the intake FIFO, every bank entry, every machine, the
barrier slots and counters, the snoop FIFO and its counters, and a running or
requested BIST. It clears the BIST done bit but keeps the fail bits of the
last finished run (section 11.1). Stores, lines and snoops held in the block
are discarded. The APB registers keep their values and the timeout is sent
again to the ``clk`` domain after the reset. A queue reset alone sets no error
bit, and an event that happened before it still reaches ``ERR_STATUS``
(section 10.2). The ring link keeps moving (section 8).
The TAP is not affected, and a BIST start level left high in the TAP does not
start BIST again (section 11.2).

Because the store port has no ready and the fabric channels carry machine
tags, ``rst_n`` may be asserted only together with the following:

* the core resets its count of store port credits to zero;
* the fabric cancels every transaction of this slice, so that no grant or
  acknowledgment is sent for a tag issued before the reset;
* the L1 gives up any invalidation that the queue had taken but not yet
  delivered, for example by being invalidated as a whole.

The testbench's reset in mid-traffic follows these rules.

10.2 APB reset
--------------

``apb_presetn`` returns ``CTRL`` and ``ERR_STATUS`` to their reset values and
the ``clk`` domain takes the default timeout of 64. ``apb_pready`` and
``apb_pslverr`` are 0 while it is low and until the reset has passed its
two-flop synchronizer. Let edge *A* be the first ``apb_pclk`` edge that
samples ``apb_presetn`` high. A transfer whose setup phase is sampled at
edge *A* takes two wait states, one whose setup phase is sampled at edge
*A* + 1 takes one, and a later transfer takes none.

The senders of the error events in the ``clk`` domain are reset by the APB
reset, synchronized into ``clk`` by two flops, and not by ``rst_n``. An error
event during the APB reset, or in the first three ``clk`` cycles after
``apb_presetn`` rises, is lost. The reset itself sets no error bit. An APB
reset alone leaves ``STATUS`` as it is, so the first reads after it show the
levels of the ``clk`` side. The queue keeps working.

10.3 TAP reset
--------------

``tap_trst_n`` resets the TAP asynchronously to Test-Logic-Reset with
``IDCODE`` selected, and clears the BIST start level. A BIST that runs or
waits to run is aborted. The queue is not otherwise affected. Five rising
``tap_tck`` edges with ``tap_tms`` high reach the same state.

11. TAP and BIST
================

11.1 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register. Capture-IR loads 0101. Data registers shift from ``tap_tdi`` to
``tap_tdo`` with bit 0 first. ``tap_tdo`` carries no defined value outside
Shift-IR and Shift-DR. The instructions are listed below.

.. table:: TAP instructions

   ====== =============== ====== ================================================================
   Code   Instruction     Length Data register
   ====== =============== ====== ================================================================
   0001   ``IDCODE``      32     captures 0x0001_5A11, selected after a TAP reset
   1000   ``BIST_CTRL``   1      BIST start level, captured as its present value, set by Update-DR
   1001   ``BIST_STATUS`` 21     captures [0] done and [20:1] one fail bit per macro
   1111   ``BYPASS``      1      captures 0 (every other code also selects it)
   ====== =============== ====== ================================================================

The fail bit of bank *b*, SRAM *k* is bit 1 + 4 *b* + *k* of ``BIST_STATUS``,
and that of line buffer SRAM *k* is bit 17 + *k*. The 21 bits are captured
together. A capture that reads bit 0 as 1 returns the final fail bits of the
last finished run, and one that reads bit 0 as 0 returns every fail bit as 0.
The fail bits are kept until a new start is accepted, and a falling start
level or ``rst_n`` clears only done. Bit 0 reaches ``tap_tck`` through two
flops, so for up to about three ``tap_tck`` cycles after done is cleared a
capture can still read bit 0 as 1, and it then returns the fail bits of that
run.

11.2 BIST sequence
------------------

A BIST runs March C- on both ports of all 20 SRAMs. The sequence is:

1. Reset the TAP and load ``BIST_CTRL``. Shift 1 and pass Update-DR. The start
   level is synchronized into ``clk``.
2. A rising level starts BIST only when the synchronized level has been seen
   low since ``rst_n`` last ended. The intake then stops taking transfers from
   its FIFO and stops returning credits, and waits until every entry and
   machine is free. The engines then run. The start waits neither for the
   intake FIFO, which it has frozen, nor for the snoop path, which goes on
   delivering invalidations.
3. Load ``BIST_STATUS`` and repeat Capture-DR and Shift-DR until bit 0 is 1.
   A pass has every fail bit 0.
4. Load ``BIST_CTRL`` and shift 0. A falling level ends BIST, or aborts it if
   it is still running, and clears done (section 11.1).
5. Assert ``rst_n`` before functional use. Once a start has been accepted the
   intake returns no credit until the next ``rst_n``, and transfers in its
   FIFO are discarded by that reset. ``QUEUE_EMPTY`` reads 0 while the
   frozen FIFO holds a transfer, through the run, after a pass and after the
   level falls, until ``rst_n``.

On the final netlists the sequence from the end of the TAP reset to the read
of a pass must take at most 20,000 ``clk`` cycles (about 4,500 by estimate).

12. Test ports
==============

The test ports are listed below. They belong to the ``shift`` and ``capture``
modes of the Niccolite-STQ Specification and are held at 0 in functional use.

.. table:: Test ports of stq_top

   ============== ===== ====== ===== =========================================================
   Port           Dir   Width  Clock Meaning
   ============== ===== ====== ===== =========================================================
   ``test_mode``  in    1      none  test mode: synchronizers bypassed, clock gates controllable
   ``scan_en``    in    1      clk   scan shift enable
   ``scan_in``    in    52     clk   chain inputs: bank *b* chain *c* at 8 *b* + *c*, top 32 to 51
   ``scan_out``   out   52     clk   chain outputs, same numbering
   ============== ===== ====== ===== =========================================================

13. Bank partition
==================

13.1 Ports
----------

The four banks are identical and see only ``clk``. Every input is registered
inside the bank before use and every output comes from a flop. Their ports
are listed below.

.. table:: Ports of stq_bank

   ==================== ===== ====== ======================================================
   Port                 Dir   Width  Meaning
   ==================== ===== ====== ======================================================
   ``clk``              in    1      fabric clock
   ``rst_n``            in    1      synchronous reset, active low, a registered copy
   ``in_valid``         in    1      a store or barrier this cycle
   ``in_barrier``       in    1      1 for a barrier, 0 for a store
   ``in_slot``          in    1      barrier slot of its thread, 0 for a store
   ``in_thread``        in    3      thread
   ``in_tag``           in    41     ``st_addr[49:9]``
   ``in_chunk``         in    2      ``st_addr[6:5]``
   ``in_data``          in    256    store data
   ``in_be``            in    32     byte enables, never all zero for a store
   ``in_credit``        out   2      entry credits returned this cycle (0 to 3)
   ``dsp_req_valid``    out   1      pulse: dispatch request for one entry
   ``dsp_req_tag``      out   41     tag of the entry
   ``dsp_req_thread``   out   3      thread of the entry
   ``dsp_req_full``     out   1      all 128 bytes valid
   ``dsp_gnt``          in    1      pulse: the request was granted a machine
   ``dsp_refuse``       in    1      pulse: the request was refused (line collision)
   ``dsp_beat_valid``   out   1      one beat of the granted line
   ``dsp_beat_data``    out   256    beat data, chunk 0 first
   ``dsp_beat_be``      out   32     byte valid bits of the beat
   ``bar_drained``      out   16     level, bit 2 *t* + *s*: barrier (*t*, *s*) drained
   ``bar_release``      in    16     pulse, bit 2 *t* + *s*: release barrier (*t*, *s*)
   ``cfg_timeout``      in    12     timeout in cycles, at least 8
   ``bist_run``         in    1      level: a rise starts March C-, low idles or aborts
   ``bist_done``        out   1      finished since ``bist_run`` rose, held while it is 1
   ``bist_fail``        out   4      one bit per SRAM, valid with ``bist_done``
   ``scan_en``          in    1      scan shift enable
   ``test_mode``        in    1      test mode
   ``scan_in``          in    8      chain inputs
   ``scan_out``         out   8      chain outputs
   ==================== ===== ====== ======================================================

The bank registers its ``rst_n`` once more before use. Let edge *E* be the
first edge that samples the bank's ``rst_n`` high. A transfer (store,
barrier, dispatch answer or release) in cycle *E* is lost, and cycle *E* + 1
is the first cycle in which the bank takes a transfer.

13.2 Store bus and entry credits
--------------------------------

The top sends at most one store or barrier a cycle on the ``in_`` bus, and
only while it holds an entry credit for the bank. It holds 16 credits per bank
after reset. The bank returns one credit for each merge, each entry freed
after its last beat and each barrier entry freed by a release. It returns at
most 3 in a cycle and keeps a count of the rest, which it returns in later
cycles, so the top never holds more than 16. A store that arrives in cycle *c*
is matched in cycle *c* + 1. A store in cycle *c* + 1 to the same line and
thread merges into the entry that the store of cycle *c* allocated or updated.

13.3 Dispatch handshake
-----------------------

A bank has at most one dispatch request outstanding. It selects the oldest
eligible entry and pulses ``dsp_req_valid`` with the entry's tag, thread and
full bit. An entry is eligible when it is a valid and unblocked store entry, closed
or closed by a release in this cycle, was not written in this cycle or the
previous one, has no older valid store entry of the same tag in the bank, is
not the outstanding request, and is not within 8 cycles of a refusal.

The top answers every request with exactly one ``dsp_gnt`` or ``dsp_refuse``
pulse, after any number of cycles. The bank may pulse its next request in the
cycle after it registers the answer. After ``dsp_gnt`` is sampled by the
bank's input register at edge *g*, the bank sends the four beats of the line
(chunk 0 to 3) on ``dsp_beat_valid`` in four consecutive cycles, the first
loaded at edge *g* + 3 (``BEAT_LATENCY``). The entry is freed after its last
beat is read, and its credit is returned then. The top grants at most once
every 4 cycles over all banks, so beat streams never overlap.

13.4 Drained report and release
-------------------------------

``bar_drained`` bit (*t*, *s*) is 1 while barrier (*t*, *s*) is present in the
bank and no store entry of thread *t* older than it is present. Barrier
entries do not count. The top releases barrier (*t*, *s*) with one pulse on
``bar_release`` to all banks when every bank reports it drained, thread *t*
has no machine waiting for an acknowledgment, every snoop counted older than
the barrier has been delivered, and the thread's older barrier, if any, is
released in the same cycle or earlier. Several bits may be set in one pulse. A
released slot is not given to a new barrier until the stale drained reports
of the old one have passed.

13.5 Bank BIST
--------------

While ``bist_run`` is high the bank's March C- engine owns its four SRAMs. The
top raises it only when every entry is free. ``bist_fail`` bit *k* belongs to
SRAM *k* (lane *k* of the line data) and is sticky until ``bist_run`` falls.

14. Latencies
=============

The latencies that verification relies on are listed below.

.. table:: Latencies and rates

   ================================================ ============================================
   Item                                             Value
   ================================================ ============================================
   first credit after ``rst_n`` ends                cycle *E* + 3 at the latest, then one a cycle
   credit loop                                      5 cycles, six credits
   accepted transfers, sustained                    at least 0.995 a cycle
   lines sent, sustained                            at least 0.2488 a cycle
   release to first younger request, no contention  at most 8 cycles (7 planned)
   ring link                                        1 cycle each way
   bank grant to first beat                         3 edges (``BEAT_LATENCY``)
   dispatch retry after a refusal                   8 cycles
   entry timeout                                    ``CTRL.TIMEOUT`` cycles from allocation
   error event to ``ERR_STATUS`` (section 9)        4 ``apb_pclk`` cycles
   ``TIMEOUT`` write to use                         7 ``apb_pclk`` cycles
   TAP reset to BIST pass read                      at most 20,000 ``clk`` cycles
   ================================================ ============================================

The release latency is counted from the cycle of the last acknowledgment
transfer (cycle 0) to the first cycle in which ``fab_req_valid`` is high with
the younger request. It applies when the barrier is already drained in every
bank and its snoops are delivered, the younger line is in its bank, and no
machine, ready or other request stands in the way. The planned path is the ack
register, the outstanding count, the release register, the bank input
register, the bank dispatch select, the top dispatch input register and the
request output register, which puts the request in cycle 7. It holds for a
partial younger line too, because the release closes it. A store to the
younger line sent one or two cycles before the acknowledgment merges into its
entry in the cycle of the release or the cycle before it, and the entry is
then not eligible until two cycles after that write (section 13.3), so the
request comes in cycle 9 or 8. Such a store is contention in the sense of the
table.
