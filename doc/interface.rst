=====================================
Send scheduler: ports and registers
=====================================

1 Overview
==========

The send scheduler ``sched`` takes send descriptors from the host interface,
keeps them in one ring of 16 slots for each destination context, and sends
work requests to the packet engine for contexts that hold credit. Every
signal in this document is sampled on the rising edge of its clock. The
context count is ``NUM_CONTEXTS`` (128 in this build, 96 to 160 in steps of
16 are supported). A context number of ``NUM_CONTEXTS`` or more is invalid.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. Budgets are the external delays that the
constraints assume, measured from the mean clock arrival at the block's
registers.

=================  ============  ===  =======  ====  ==================================
Port               Width         Dir  Clock    Edge  Budget
=================  ============  ===  =======  ====  ==================================
clk                1             in   --       N     850 MHz (1.176 ns)
rst_n              1             in   async    N     asserted low
desc_valid         1             in   clk      W     470 ps
desc_ctx           8             in   clk      W     470 ps
desc_data          64            in   clk      W     470 ps
desc_ready         1             out  clk      W     470 ps
credit_valid       1             in   clk      N     590 ps
credit_ctx         8             in   clk      N     590 ps
credit_count       8             in   clk      N     590 ps
rdv_valid          1             in   clk      N     590 ps
rdv_ctx            8             in   clk      N     590 ps
rdv_kind           1             in   clk      N     590 ps
work_valid         1             out  clk      E     530 ps
work_data          80            out  clk      E     530 ps
work_ready         1             in   clk      E     530 ps
clk_cfg            1             in   --       W     100 MHz, asynchronous to clk
rst_cfg_n          1             in   async    W     asserted low
cfg_req            1             in   clk_cfg  W     50% of period
cfg_we             1             in   clk_cfg  W     50% of period
cfg_addr           16            in   clk_cfg  W     50% of period
cfg_wdata          32            in   clk_cfg  W     50% of period
cfg_ack            1             out  clk_cfg  W     50% of period
cfg_rdata          32            out  clk_cfg  W     50% of period
scan_en            1             in   both     S     50% of shift period
test_mode          1             in   --       S     static
scan_in            16            in   both     S     50% of shift period
scan_out           16            out  both     S     50% of shift period
=================  ============  ===  =======  ====  ==================================

In functional operation ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is
driven only by the scan chains, which are inserted after synthesis.

2.2 Descriptor link
-------------------

A descriptor is transferred at a rising edge of ``clk`` at which both
``desc_valid`` and ``desc_ready`` are 1. Once ``desc_valid`` is raised, the
host holds it and ``desc_ctx`` and ``desc_data`` stable until the transfer.
``desc_ready`` can fall at any edge. The descriptor layout is below.

==========  ======  ==================================================
Bits        Name    Meaning
==========  ======  ==================================================
[31:0]      length  message length in bytes
[63:32]     key     opaque to the block, returned in the work request
==========  ======  ==================================================

A descriptor is *large* when its length is greater than the rendezvous
threshold (register ``RDV_THRESHOLD``) in force when the descriptor takes its
slot (section 5.2). The flag is then fixed and travels with the slot.

A descriptor for an invalid context is accepted, dropped and counted in
``DROPPED_DESC``. A descriptor for a context whose ring holds 16 descriptors
is held in the intake until a grant frees a slot of that context. Because
``desc_ctx`` is registered at the pin and ``desc_ready`` leaves a flop, the
link can still take up to two further beats (that descriptor and the next)
before ``desc_ready`` falls, and then takes none. Because the link
has one queue, such a descriptor holds ``desc_ready`` low for every context
(head-of-line blocking). No accepted descriptor is ever lost. The host can
avoid the blocking by reading each context's occupancy (``CTX_STATE``) or by
counting each descriptor from its posting until its eager or data send is
seen through the packet engine.

2.3 Credit and rendezvous events
--------------------------------

Events have no back-pressure. One credit return and one rendezvous event can
arrive in every cycle, for the same or different contexts.

* ``credit_valid`` returns ``credit_count`` credits to context ``credit_ctx``.
  A count of 0 leaves the credit count unchanged.
* ``rdv_valid`` delivers a rendezvous event to context ``rdv_ctx``. ``rdv_kind``
  is 0 for clear-to-send (CTS) and 1 for completion (DONE).

An event for an invalid context, a return of count 0 included, is ignored
and counted in ``DROPPED_EVENT`` (a credit return and a rendezvous event in
one cycle count 2).

2.4 Work requests
-----------------

A work request is transferred at a rising edge of ``clk`` at which both
``work_valid`` and ``work_ready`` are 1. Once ``work_valid`` is 1, the block
holds it and ``work_data`` stable until the transfer. ``work_ready`` may
change in any cycle, and no request is dropped or repeated while it is 0.
The request layout is below.

==========  ==========  =============================================
Bits        Name        Meaning
==========  ==========  =============================================
[63:0]      descriptor  the descriptor as accepted
[71:64]     context     context number
[75:72]     slot        ring slot that held the descriptor (0 to 15)
[77:76]     class       traffic class of the context at the grant
[79:78]     opcode      0 eager send, 1 request-to-send (RTS),
                        2 rendezvous data send, 3 never sent
==========  ==========  =============================================

After ``rst_n`` every ring starts at slot 0, and a context's descriptors
take its slots in order, from 0 up to 15 and then from 0 again.

Work requests of one context leave in the order of its descriptors. An RTS
carries the large descriptor and is followed, after a CTS, by a rendezvous
data send of the same descriptor and slot. The order between contexts is set
by the arbiter (section 4).

3 Credit and rendezvous rules
=============================

3.1 Credits
-----------

Each context has a credit limit ``L`` (0 to 255, register ``CTX_LIMIT``) and
a signed credit count ``C``. Both are 0 after reset. ``L`` is the number of
requests that the context's receiver can hold, and ``C`` is ``L`` less the
requests that have not been returned yet. Every work request, RTS included,
spends one credit. A context can be granted only while ``C`` is greater
than 0.

In every cycle the count of a context is updated once, from all that reaches
it in that cycle:

   C' = min(C - g + n + (L' - L), L')

where ``g`` is 1 for a grant of the context, ``n`` is the credit count of a
return to it, and ``L'`` is its new limit (``L' = L`` without a limit
write). Writing the limit therefore adds the difference to the count. A
paused context (limit written to 0) resumes with its full allowance when the
old limit is written back, and a lowered limit holds back new requests until
enough returns arrive. Because min(x, L) + d = min(x + d, L + d), a credit
return and a limit write give the same count in either order. A return that
the limit cuts is counted in ``CREDIT_SATURATED``. The receiver is expected
to return only spent credits, so this count stays 0 in correct operation.

3.2 Rendezvous
--------------

Each context has one of four rendezvous states. A grant of a context acts on
its head descriptor as follows.

=============  ============  ===========  ==============  ================
State          Head          Sent opcode  Head advances   Next state
=============  ============  ===========  ==============  ================
IDLE           not large     eager        yes             IDLE
IDLE           large         RTS          no              WAIT_CTS
WAIT_CTS       any           not granted  --              --
CTS_RECEIVED   large         data send    yes             WAIT_DONE
WAIT_DONE      not large     eager        yes             WAIT_DONE
WAIT_DONE      large         not granted  --              --
=============  ============  ===========  ==============  ================

Events change the state as follows. Every other combination of event and
state is unexpected: the event is dropped and counted in ``UNEXPECTED_RDV``.

=============  =====  =============
State          Event  Next state
=============  =====  =============
WAIT_CTS       CTS    CTS_RECEIVED
WAIT_DONE      DONE   IDLE
=============  =====  =============

An event is judged against the state that the context has when the event is
applied, which already includes every earlier grant whose request has left
on ``work_data``. A CTS sent after its RTS was seen on the link is therefore
always expected, and so is a DONE sent after the data send was seen.

3.3 Ready and grantable
-----------------------

A context is ready when its occupancy (section 5.2) is above 0, ``C`` is
greater than 0, its class is enabled in ``CLASS_ENABLE``, its state is not
WAIT_CTS, and its state is not WAIT_DONE with a large head.

A credit return presented at the port in cycle *t* makes its context
grantable by cycle *t* + 6. For a context that lacks only that credit, with
no other context ready and ``work_ready`` held at 1, its work request is on
``work_data`` with ``work_valid`` 1 no later than cycle *t* + 9. A grant
updates the count and ready state of its context before the next grant, so a
context is never granted beyond its credit.

4 Arbitration and throughput
============================

The contexts form 16 groups of 8 consecutive context numbers. Among the
ready contexts, the arbiter grants one per cycle.

* Within a class, groups are served in round-robin order, and the contexts of
  one group in round-robin order. A ready context of an enabled class is
  granted within ``NUM_CONTEXTS`` grants of its class, counted from the
  cycle in which the context becomes ready.
* Between classes, each class has a weight ``W`` (``CLASS_WEIGHT``, 0 to 255)
  and a budget counter. A grant of a class with a ready context and budget
  left takes one unit of its budget. When no class with a ready context has
  budget left, every budget is reloaded with its weight, and one ready
  context is granted in the same cycle and charged to the reloaded budget of
  its class. Reload grants take the classes that hold a ready context in
  turn, apart from the budget grants. Over a long run, classes that
  are always ready receive grants in the ratio of their weights, and a class
  of weight 0 is served only in reload cycles. The arbiter never idles while
  a context is ready.

The block sends one work request in every cycle while two or more contexts
are ready and ``work_ready`` is 1, and at least one in every two cycles
while a single context is ready. A grant is made only when the output queue
can hold it, so back-pressure from ``work_ready`` slows the block but loses
nothing.

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``clk_cfg``,
one access at a time:

1. The host drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four until ``cfg_ack`` rises.
2. The block performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is 1.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next access may start in the cycle
   after ``cfg_ack`` is seen at 0.

Every access is acknowledged, including those to unmapped addresses, which
read 0 and ignore writes. Each acknowledge corresponds to exactly one access
in the core. Addresses are word addresses.

5.2 Register map
----------------

The registers are listed below. Context registers repeat for each context
*c* at ``0x1000 + 4c``, and read 0 for an invalid context.

============  ================  ======  ==========  ==============================================
Address       Name              Access  Reset       Fields
============  ================  ======  ==========  ==============================================
0x0000        INFO              RO      --          [15:0] NUM_CONTEXTS, [23:16] 16 (slots),
                                                    [31:24] banks (NUM_CONTEXTS / 16)
0x0001        CLASS_ENABLE      RW      0x0000000F  [3:0] one enable for each class
0x0002        CLASS_WEIGHT      RW      0x01010101  [8k+7:8k] weight of class k
0x0003        RDV_THRESHOLD     RW      0xFFFFFFFF  [31:0] largest eager length in bytes
0x0008        DROPPED_DESC      RO, WC  0           [15:0] descriptors to invalid contexts
0x0009        DROPPED_EVENT     RO, WC  0           [15:0] events to invalid contexts
0x000A        UNEXPECTED_RDV    RO, WC  0           [15:0] unexpected rendezvous events
0x000B        CREDIT_SATURATED  RO, WC  0           [15:0] credit returns cut by the limit
0x000C        ISSUED            RO, WC  0           [31:0] work requests accepted at the work
                                                    link, modulo 2^32 (release 1.1)
0x1000 + 4c   CTX_LIMIT         RW      0           [7:0] credit limit ``L``
0x1001 + 4c   CTX_CLASS         RW      0           [1:0] traffic class
0x1002 + 4c   CTX_STATE         RO      --          [4:0] occupancy, [24:16] credit count ``C``
                                                    (two's complement), [29:28] rendezvous
                                                    state (0 IDLE, 1 WAIT_CTS,
                                                    2 CTS_RECEIVED, 3 WAIT_DONE)
============  ================  ======  ==========  ==============================================

Unlisted bits read 0. The 16-bit counters saturate at 0xFFFF, and a write of
any value to a counter clears it (WC). Writes to read-only registers are
ignored. ``CTX_STATE`` is a snapshot taken two core cycles before the cycle
that performs the access. The occupancy counts every descriptor that has
taken its slot (one or two cycles after its transfer, later while its ring
or the write buffer is full) and has not yet left by a grant that frees it
(an eager or data send).

``ISSUED`` was added in release 1.1 (ECO 1). It counts a work request at
each rising edge of ``clk`` at which ``work_valid`` and ``work_ready`` are
both 1 at the pins, and it wraps from 0xFFFFFFFF to 0 rather than
saturating, so that software can take the difference of two reads. Such a
difference is valid only when fewer than 2^32 requests and no ``rst_n``
fall between the reads. A clear drops every request accepted up to and
including the core edge that performs the write. A read returns every
request accepted before the core edge one cycle ahead of the edge that
performs the read, and none accepted later. Both edges lie between the rise
of ``cfg_req`` and the rise of ``cfg_ack``, and seen at the ports the order
of the access against transfers inside that window is free. Release 1.0 returns 0 at 0x000C, as for any unmapped address.

The acknowledge data has no reset. It is loaded at every access, a write
taking the register's value before the write, and holds until the next
access, so ``cfg_rdata`` stays stable while ``cfg_ack`` is 1, also when
``rst_n`` falls during that time.

5.3 Ordering
------------

A register write takes effect in the core before ``cfg_ack`` rises. Events,
grants and descriptors that reach the core after that see the new value; for
those in flight at the same time the order is free, with the outcomes below.

* Credit limit against a credit return or a grant of the same context: the
  count follows section 3.1 in either order.
* Class or enable against a grant: the grant uses either value. The class
  field of a work request is the class used for its grant.
* Rendezvous threshold against a descriptor in the intake: the descriptor
  uses either value. Descriptors accepted after ``cfg_ack`` rises use the
  new one.
* Counter clear against an increment in the same cycle: the counter reads 0
  after the clear, and the increment is lost. For ``ISSUED`` the increment
  is a work request accepted at the edge at which the core performs the
  write, and that request is not counted.

Requests also meet inside the block, where the outcome is fixed and only
throughput shows it at the ports.

* A descriptor for a context and a grant of the same context in one cycle:
  the grant sees the ring as it was before the descriptor, and the descriptor
  joins the tail. Work requests of the context keep ring order.
* A credit return, a rendezvous event and a grant of the same context in one
  cycle: all three apply, with the count as in section 3.1 and the event
  judged as in section 3.2.
* A descriptor write and a grant read of one bank in one cycle: the read goes
  first, and the write waits in the write buffer (up to 4 descriptors) for a
  cycle in which its bank is not read. A grant of a slot whose descriptor is
  still in the buffer takes it from there. An eager or data send then drops
  the buffered write, and an RTS leaves it to be written.
* A slot is reused only after the grant that freed it, so two descriptors
  never meet in one slot.

6 Resets
========

6.1 Behaviour
-------------

``rst_n`` resets the core (clk domain) and ``rst_cfg_n`` the register port
(clk_cfg domain). Each is asserted asynchronously and released
synchronously. Both clocks must run while either reset is low. clk_cfg may
stop between accesses while both resets are high.

==================================  ===========================================  =====================================
Condition                           Core (clk)                                   Register port (clk_cfg)
==================================  ===========================================  =====================================
rst_n low                           desc_ready and work_valid 0 at once, events  cfg_ack held at 0 (see below), a pending
                                    dropped, every ring, count, limit, class     access waits and is performed once
                                    and register returns to its reset value      after the core leaves reset
rst_cfg_n low                       keeps its configuration and schedules on     cfg_ack 0 at once, any access in
                                                                                 progress withdrawn
both low                            as for rst_n                                 as for rst_cfg_n
==================================  ===========================================  =====================================

The status counters, ``ISSUED`` among them, return to 0 with ``rst_n`` and
keep counting while ``rst_cfg_n`` alone is low.

An access withdrawn by ``rst_cfg_n`` has been performed in the core whole,
with its own address and data, or not at all. Neither reset can create or
repeat an access. The port's own clear takes hold at the third rising edge
of ``clk_cfg`` after ``rst_cfg_n`` falls, and up to then the port still
samples its pins. The host must therefore keep ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` of a withdrawn access unchanged through the second rising
edge of ``clk_cfg`` after the fall, as section 5.1 asks of every access. A
bus changed earlier can be performed in place of the withdrawn access.

The core's in-reset flag reaches the register port through a two-stage
synchronizer on ``clk_cfg``. An access that the core completed before its
reset took hold can therefore still be acknowledged up to 4 cycles of
``clk_cfg`` after ``rst_n`` falls. Its effect is then undone by the reset,
as for any access completed before it. Once the flag is seen, ``cfg_ack``
falls, also while ``cfg_req`` is high, and stays low until the next access
completes.

6.2 Minimum length and release
------------------------------

Both clocks may run below their rated rates (section 2.1), with ``clk`` at
least three times as fast as ``clk_cfg``. ``rst_n`` must stay low for at
least 32 cycles of ``clk`` and more than three periods of ``clk_cfg``, and
``rst_cfg_n`` for at least 4 cycles of ``clk_cfg``. Shorter pulses leave the
block in an undefined state.

Edge 1 of a domain is the first rising edge of its clock at which its reset
is sampled high. After ``rst_n`` rises:

* credit and rendezvous events sampled at edges 1 and 2 are dropped without
  being counted, and those from edge 3 onwards are taken;
* ``desc_ready`` is 0 up to and including edge 3, so the first descriptor
  can be taken at edge 4;
* ``work_valid`` stays 0 until a descriptor has been accepted and granted.

After ``rst_cfg_n`` rises, ``cfg_req`` may already be high at edge 1. The
access is acknowledged once the block has left reset, so no access is lost.
