================================
Send scheduler: verification
================================

1 Testbench
===========

The testbench ``sched_tb`` (tb/sched_tb.sv) holds one instance of ``sched``
as ``dut`` and checks it at its ports against the reference model
``sched_ref`` (model/sched_ref.sv). Both were written from "Send scheduler:
ports and registers", which binds, and from the design review findings. The
bench builds with Verilator 5 (``--binary --timing``), uses no DPI and
writes no files.

``clk`` runs at ``+period_ns`` (1.176 ns when not given) and ``clk_cfg`` at
10 ns, started 3.1416 ns later so that the two clocks drift through every
phase. Inputs change on the falling edge of their clock, and the outputs are
sampled on the rising edge. ``scan_en`` and ``scan_in`` are held at 0, and
``test_mode`` is 0 except in one case of the resets run. While a valid
signal is low, its data inputs carry random values. Random choices come from
``$urandom`` seeded by ``+seed`` (1 when not given).

The model works at the level of transactions. It keeps each context's ring,
slot numbers, large flags, credit count and limit, rendezvous state, the
register map and the four status counters. It is told of every transfer and
event at the cycle in which the bench samples it, and it predicts the next
work request of each context. Timing is not modelled. Where the specification
gives a number of cycles, the run measures it at the ports.

Every run ends with one line ``BENCH PASS`` or ``BENCH FAIL``. Each failure
prints a ``FAIL`` line with its cycle, and the failures are raised as one
``$error`` when the run ends. A watchdog ends each run with a failure at
about twice the cycle count of a passing run, so that a hung run costs
little time in gate-level and mutant runs. Each case prints ``CASE <ID>
pass|fail <detail>``. Its ID is the review finding that it covers, or a name
of its own for the rule cases of section 9.

2 Runs
======

The runs are selected by plusarg, as listed below. The cycle counts are
those of the bench check of section 9.3.

=======================  =======  ==============  ==========================================================
Plusargs                 Cycles   Cases           Content
=======================  =======  ==============  ==========================================================
+test=workload           20,084   O5              48 contexts in all 16 groups and 4 classes, 4% large
                                                  descriptors with handshakes, credit returned as spent.
                                                  A 6,000-cycle window gives ``FIGURE sends_per_kcycle``,
                                                  then one context alone gives ``FIGURE
                                                  single_sends_per_kcycle`` over 2,000 cycles. This is
                                                  also the power workload.
+test=weights            16,175   O1, L3,         Weights 1 and 3 on contexts 0 and 1 (400 cycles), 24
                                  reload_turns    contexts with weights 1 to 4 (2,000 cycles), weights
                                                  {1, 0, 1, 0} with two contexts of class 1 alone and then
                                                  with one of class 0. Then 16 contexts, four in each
                                                  class, with weights {1, 0, 0, 0} and {0, 5, 0, 1}
                                                  (2,000 cycles each).
+test=backpressure       15,278   O2,             16 contexts with ``work_ready`` high, then 50% and 10%
                                  stall_end       random, then stalls of 20 to 200 cycles. Then six
                                                  contexts streaming through stalls of 1 to 100 cycles.
+test=bank_pair          10,512   O3, S1          Contexts 0 and 8 posted alternately for 10,000 cycles,
                                                  then a large descriptor for context 16 of the same bank.
+test=full_ring          20,682   O4, R4          Every context filled to 15 and then 16 descriptors
                                                  with the reset limit of 0, read back settled at each
                                                  occupancy and emptied by ``rst_n``. Then context 5
                                                  filled without credit, and descriptors for 5, 20 and
                                                  33.
+test=credit             19,636   L5, S3,         Lowered limit with credits held, limit 8 to 0 to 8, a
                                  S4, B2,         return of 4 against a limit write at 31 offsets from -6
                                  limit_write     to 24 cycles, returns back to back, return latency and a
                                                  return cut by the limit. Then limit writes to a context
                                                  streaming alone and beside a second one.
+test=rendezvous         2,552    S1              Each state and event of section 3.2, unexpected events,
                                                  events with no credit to send, and a credit return with
                                                  a rendezvous event to one context in one cycle.
+test=invalid            106,541                  Descriptors and events to contexts 128 to 255, unmapped
                                                  and read-only addresses, unlisted bits, counters run to
                                                  0xFFFF and cleared.
+test=resets             138,505  L1, L2,         Context 9 across ``rst_n``, context 11 full with two more
                                  L4, S2,         descriptors held in the intake across ``rst_n``, every
                                  single_ack      register read back after ``rst_n`` with all contexts
                                                  configured and busy, each reset and both at minimum
                                                  length in random traffic (two rounds), ``rst_n`` at 5
                                                  offsets in a cycle, events at edges 1 to 4, ``rst_n`` in
                                                  test mode, ``rst_n`` at 40 and ``rst_cfg_n`` at 48 points
                                                  of a register write after odd and even access counts.
                                                  Last, ``rst_n`` at 32 points of a register write around
                                                  its acknowledge.
+test=random +seed=1     39,270                   Random traffic on every port, random register accesses
+test=random +seed=2     37,051                   and random ``work_ready`` in six phases of 32 contexts
                                                  each, drawn from a shuffled list so that every context
                                                  is used. Then all credit is returned, every ring drained
                                                  and ``CTX_STATE`` of the last two phases' contexts
                                                  compared.
+test=sweep              160,252  L2, O1,         Every register read back after the power-up reset. Each
                                  O5, S1          context alone (16 descriptors held by a limit of 0, then
                                                  class and limit written and read back, requests timed).
                                                  Round-robin order in 16 windows and two contexts of one
                                                  group ready alone, every group in every class. Each
                                                  context waiting for DONE beside two streaming
                                                  neighbours. Rendezvous on every context at once (see
                                                  below). Every context read back in CTS_RECEIVED.
=======================  =======  ==============  ==========================================================

The sweep run reaches every context, because the mutant check draws its
changes per instance. For the same reason the occupancy step of the
full_ring run compares ``CTX_STATE`` of every context in full at 15 and at
16 descriptors. Together with the reads of reset values in the sweep run,
every bit of every context's occupancy field is then read as 0 and as 1.
The step fails if any of the 256 reads finds its context not settled.

The round-robin windows of the sweep run assign every context of group
*g* to class (*g* + *r*) mod 4 in round *r* (0 to 3). In window *w* (0 to 3)
of a round, group *g* holds ready the members given by mask
(*r* + *w* + *g*) mod 6 of the list 0xFF, 0x01, 0x80, 0x5A, 0xA5, 0x3C. The
rings are filled with every class disabled, the classes are enabled, and the
check starts once every member holds two descriptors and every other ring is
empty. A window lasts four cycles for each member plus 40.

After the windows of each round, the pair step takes every group in turn
and holds two of its members ready alone, members 4 and 6 in even rounds and
5 and 7 in odd ones, so that each group is tried once in each class. Each
ring is filled with a large descriptor and 15 small ones, which wait behind
the RTS. A CTS to each context then lets both stream, and a request is due
in every cycle while both rings hold two descriptors. The lower member lies
in the upper half of the group, so the wrap-around pick of level 1 must
return to a member index with bit 2 set.

In the neighbour step, the two contexts on either side of a context in its
group are held in WAIT_CTS while 10 small descriptors fill each ring behind
an RTS. A CTS then lets both stream, and the context sends an RTS and a data
send and waits for DONE with an empty ring. A large descriptor is posted
twice into that ring, once just after a request of each neighbour. While
both neighbours hold two descriptors, a request is due in every cycle.

The rendezvous part runs the same steps on all contexts at once:

1. A large descriptor enters the empty ring and is sent as an RTS. A small
   one is posted behind it, and a DONE is sent, which is unexpected.
2. A CTS is sent. The data send and the small descriptor follow, and the
   context waits for DONE with an empty ring.
3. A large and a small descriptor are posted. The large one lands in a slot
   whose flag was last written small, and neither may be sent. A CTS is sent,
   which is unexpected.
4. DONE, then the second RTS, CTS, data send, small send and DONE.
5. Two laps of the ring follow, with each slot large in one lap and small in
   the other, and the bench answers every RTS and data send.
6. A CTS and a DONE are sent in IDLE, both unexpected.

``CTX_STATE`` is compared in full in step 1 for even contexts and in step 3
for odd ones. The last step of the run posts a large descriptor to every
context and, once every RTS has been seen, disables every class and sends a
CTS to each context. ``CTX_STATE`` of every context is then compared in full
in CTS_RECEIVED, and the classes are enabled again to let the data sends
out.

In the test-mode case of the resets run, ``test_mode`` is raised while
``rst_n`` is high, ``rst_n`` falls 0.4 periods after an edge while
``desc_ready`` and ``work_valid`` are both high, and ``test_mode`` falls 4
cycles later. Both changes of ``test_mode`` are made while the two arms of
each reset select carry the same value, so the test-mode arm decides only how
soon the port gates close. Both outputs must be 0 1 ps after ``rst_n``
falls. The reset lasts 32 cycles and is released in functional mode.

3 Checks
========

3.1 Every cycle
---------------

The checks below are made at every rising edge of ``clk`` or ``clk_cfg`` in
every run, from the release of the first reset.

==========================================  ==============================================================
Check                                       Rule
==========================================  ==============================================================
Known outputs                               ``desc_ready``, ``work_valid`` and ``cfg_ack`` are never
                                            unknown, nor ``work_data`` while valid, nor ``cfg_rdata``
                                            while acknowledged.
Reset levels                                ``desc_ready`` and ``work_valid`` are 0 while ``rst_n`` is
                                            low and 1 ps after it falls. ``cfg_ack`` is 0 1 ps after
                                            ``rst_cfg_n`` falls and while it is low.
Release window                              ``desc_ready`` is 0 at edges 1 to 3 after ``rst_n`` rises.
Request held                                A request not taken stays valid with the same
                                            ``work_data`` at the next edge.
Request content                             Context below ``NUM_CONTEXTS``, opcode not 3, and the
                                            opcode, descriptor and slot that the model predicts for
                                            that context.
Class                                       The class field was the context's class, and was enabled,
                                            at some time between the acceptance of the descriptor and
                                            the transfer.
Credit                                      Requests of the context already sent, less credit
                                            returned, are below the largest limit in force over the
                                            same time.
Four-phase handshake                        ``cfg_ack`` rises only during an access with ``cfg_req``
                                            high, and falls only after ``cfg_req`` falls, except in a
                                            reset. ``cfg_rdata`` is stable while ``cfg_ack`` is high.
                                            No acknowledge rises later than 4 ``clk_cfg`` cycles into
                                            a core reset.
Register reads                              Each read returns what the model allows (section 3.2).
Rendezvous events                           The bench sends no event whose outcome the specification
                                            leaves open.
Arbitration order                           In a round-robin window of the sweep run, each request of
                                            a class goes to the next group, in circular order, that
                                            holds a ready context of that class, and to the next
                                            ready context of that group after the one it last sent.
                                            A request is sent in every cycle.
Lone context                                In the sweep run, requests of a context that is ready
                                            alone are at most 2 cycles apart.
Neighbours and pairs                        In the neighbour and pair steps of the sweep run, a request
                                            is sent in every cycle while both contexts hold two
                                            descriptors and may send.
==========================================  ==============================================================

3.2 Register reads
------------------

Configuration registers must read the value last written, or the one before
it while a write of it is in progress. A counter must lie between the events
certainly counted when the read starts and those possibly counted when it is
acknowledged, allowing 8 cycles from the port to the counter. ``CTX_STATE``
is compared in full when its context is settled. Settled means no transfer,
event or write for the context in the last 24 cycles, ``work_ready`` high
over them, and no grant possible (empty ring, no credit, waiting for CTS, a
large head in WAIT_DONE, or a disabled class). Otherwise only its unlisted
bits and an occupancy of at most 16 are checked.

3.3 End of run
--------------

Each run ends with every accepted descriptor sent exactly once, as an eager
send or as an RTS and then a data send. The random runs end by enabling every
class, writing a limit of 16 to every context that still holds descriptors,
returning all credit and completing every handshake, and then compare
``CTX_STATE`` of the contexts of their last two phases and all four counters
with the model.

4 Readings of the specification
===============================

The bench takes the following readings where the specification leaves
timing or detail to the design.

==============================  ==================================================================
Subject                         Reading
==============================  ==================================================================
Slot numbers                    After ``rst_n`` every ring is empty and allocates from slot 0.
Full ring                       The descriptor for the full ring and the one after it may be
                                transferred, because the intake registers ``desc_ctx`` at the
                                pin and ``desc_ready`` leaves a flop. No further descriptor is
                                taken and ``desc_ready`` stays low until a slot is granted.
Large flag                      The threshold in force at any time from the transfer until the
                                slot is allocated may apply, as for "a descriptor in the
                                intake" (section 5.3). A descriptor held behind a full ring
                                stays in the intake until a slot of that ring is granted.
Round-robin order               The first grant of each class and group in a window may go to
                                any ready member. The order is judged only while the bench
                                holds the ready set fixed (every member with at least two
                                descriptors in its ring, every other ring empty, credit
                                ample, no register write).
Rendezvous events               An event is sent only where the state at its arrival is certain:
                                a CTS after its RTS was seen, a DONE after its data send was seen,
                                or an event that is unexpected in every state the context can
                                be in.
Credit in random runs           Returns never exceed the requests seen and not yet returned, so
                                the limit never cuts a return and the count is the limit less
                                the requests outstanding. Cut returns are tested in quiet
                                contexts only.
Reset of a register write       A write acknowledged before ``rst_n`` falls, or within 4
                                ``clk_cfg`` cycles after it, is undone by the reset. A write
                                acknowledged after the release must have been performed once.
                                A write withdrawn by ``rst_cfg_n`` leaves the old value or the
                                new one, and the counter cleared by the access before it is not
                                cleared again.
==============================  ==================================================================

5 Not checked
=============

The items below are not checked by this bench.

* Cycle timing beyond the stated numbers. The bench measures the 6-cycle
  credit path only as the request at most 9 cycles after the edge that
  samples the return (worst seen is given in section 6), and it does not
  observe the grant cycle.
* Round-robin order outside the sweep windows. Elsewhere the ready set
  changes in ways that the ports do not show, so the bench checks only that
  a context waits no more than ``NUM_CONTEXTS`` grants of its class. The
  order between classes is checked only as grant ratios.
* Clock gating and scan. The bench holds ``scan_en`` at 0 and does not look
  inside ``dut``, so the pulses of gated clocks in reset (finding L2) are
  covered only by their effect, the context 9 trace. ``test_mode`` is raised
  only around the assertion of one core reset, and the release windows are
  checked in functional mode only. The four-state check of control outputs
  after reset is a separate Icarus run.
* ``CTX_STATE`` of a context that is sending. Its snapshot cycle is not
  observable, so only settled contexts are compared in full.
* The rendezvous field of every context in every state. The sweep run
  compares each context in CTS_RECEIVED, the even contexts in WAIT_CTS and
  the odd ones in WAIT_DONE, and the other runs add the states of their own
  contexts.
* Other sizes of ``NUM_CONTEXTS``. The bench reads it from ``sched_pkg`` but
  has been run at 128 only.

6 Results
=========

All twelve runs pass on the RTL. They were built with ``verilator --binary
--timing -Wno-fatal`` from the RTL, model/fakeram_256x64.sv, the model and
the bench, with a behavioural stand-in for ``ICGx1_ASAP7_75t_L`` kept in the
build folder, because the kit's Verilog has only the RVT cell. The wall times
below are those of the bench check of ``signoff run --only
lock,design,bench,coverage,mutants -j 3``, which runs three at a time, at a
period of 1.176 ns.

======================  ==========  ======  =============================================
Run                     Wall time   Result  Figures
======================  ==========  ======  =============================================
workload                1.4 s       pass    sends_per_kcycle 1000, single_sends_per_kcycle
                                            1000
weights                 0.7 s       pass    1:3 pair 100:300, mixed 200:400:600:800, no idle
                                            cycle
backpressure            1.0 s       pass
bank_pair               0.9 s       pass    1000 sends per 1000 cycles
full_ring               1.5 s       pass    256 settled reads of ``CTX_STATE`` at occupancy
                                            15 and 16
credit                  1.3 s       pass    request 8 cycles after the edge that samples
                                            a return (bound 9)
rendezvous              0.2 s       pass
invalid                 9.9 s       pass
resets                  8.6 s       pass
random, seed 1          2.6 s       pass
random, seed 2          2.8 s       pass
sweep                   12.4 s      pass    lone contexts at most 1 cycle apart, 4,440
                                            grants checked for round-robin order, 64
                                            pairs without an idle cycle
======================  ==========  ======  =============================================

That check counts 43 s of RTL simulation for all twelve runs, against the
guideline of 40 s, on a machine loaded by other jobs (load average about 13
on 15 cores). The figure depends on that load. The check before the
occupancy step, on the same machine under a load of about 6 to 12, counted
61.7 s, and one before the pair step, the test-mode case and the
CTS_RECEIVED read counted 30.0 s. The occupancy step adds 19,652 cycles to
the full_ring run, about 3.5% of the 556,946 cycles of all runs. The
full_ring run takes 1.5 s of the 43 s, against 0.1 s before.

The coverage check of the same run reaches 100% (495 of 495) of the RTL's
lines and 100% (208 of 208) of its branches, with nothing listed as
uncovered. The ``test_mode`` arms of the reset synchronizers are covered by
the test-mode case.

7 Mutants
=========

7.1 Draws
---------

The mutant check was run on the default draw, as ``signoff run --only
lock,design,bench,coverage,mutants``, and on the draw of ``--seed 2``, as
``signoff run --only lock,design,mutants``. The bar is 26 of 30 over all
modules and 14 of 20 in control logic. Three versions of the bench were
drawn on:

* the first bench, before the pair step, the test-mode case and the
  CTS_RECEIVED read;
* the second bench, with those three cases;
* the bench as described here, which adds the occupancy step of the
  full_ring run.

The first bench was drawn on the RTL with the flat status read, and the
later ones on the RTL with the status read split at the group boundary,
which changed one mutant in each draw. The table below gives the results.

=======  ======  =============  ===============  ======
Draw     Bench   All modules    Control logic    Result
=======  ======  =============  ===============  ======
default  first   27 of 30       17 of 20         pass
default  second  28 of 30       17 of 20         pass
default  this    28 of 30       17 of 20         pass
seed 2   first   25 of 30       18 of 20         fail
seed 2   second  25 of 30       18 of 20         fail
seed 2   this    26 of 30       18 of 20         pass
=======  ======  =============  ===============  ======

7.2 Survivors caught by the added cases
---------------------------------------

Four survivors changed an output, and a case was added for each.

* Bit 2 of the running OR of ``lowest_member`` after member 5, stuck at 0,
  in the wrap-around pick of level 1 for group 8 and class 2 (default draw,
  ``pick_taken`` when no ready member lies past the candidate). A lowest
  ready member 4 or 5 is then picked as 0 or 1, a context that is not ready,
  and the group loses a cycle. With contexts 68 and 70 of class 2 ready
  alone, every third cycle carries no request, against the rule of one
  request in every cycle while two or more contexts are ready. The pair step
  of the sweep run catches it (``CASE O5`` fails with 14 cycles without a
  request).
* ``rst_n`` stuck at 1 in the ``test_mode`` arm of ``reset_hold_n`` of the
  core reset synchronizer (seed 2). In test mode ``desc_ready`` and
  ``work_valid`` then stay high after ``rst_n`` falls until the next edge
  clears their flops. The specification has both reset signals follow the
  port in test mode, so the outputs must fall at once, and the test-mode case
  of the resets run catches it.
* Bit 1 of the rendezvous state of context 18 stuck at 0 in the member
  select of the status read of group 2 (default draw, on the split status
  read). ``CTX_STATE`` of context 18 then shows IDLE instead of
  CTS_RECEIVED. Before the CTS_RECEIVED read, only context 22 was compared
  in that state. The CTS_RECEIVED read at the end of the sweep run catches
  it (context 18 reads 0x00ED0001 where 0x20ED0001 is expected).
* Bit 3 of the running OR of ``member_occupancy`` in the status read of
  group 7, after its first two members, stuck at 0 (seed 2, number 21, on
  the split status read). ``CTX_STATE`` of context 56 or 57 then reads an
  occupancy of 8 to 15 without bit 3. No settled read of either context at
  such an occupancy was made before. The occupancy step of the full_ring
  run catches it at occupancy 15, as shown by these lines of the mutant's
  run::

     FAIL 5198.1 ns cycle 4420: CTX_STATE of context 56 reads 00000007, expected 0000000f
     FAIL 5288.1 ns cycle 4497: CTX_STATE of context 57 reads 00000007, expected 0000000f

7.3 Survivors that change no output
-----------------------------------

The survivors listed below cannot change an output of the block while
``scan_en`` is 0 and each reset is held for at least its minimum length
("Send scheduler: ports and registers", section 6.2). Each is explained
after the table.

=======  ======  ==============================================================  ======
Draw     Number  Change                                                          Reason
=======  ======  ==============================================================  ======
default  4       ``u_intake.main_valid`` loses its synchronous reset             a
default  16      bit 2 of the IDLE value that ``next_granted`` loads under       b
                 ``clear`` inverted, ``u_rdv`` context 34
seed 2   0       the same, context 43                                            b
seed 2   25      bit 3 of the reset value in the granted branch of ``spent_q``   b
                 inverted, context 78
seed 2   93      bit 0 of the reset value in the granted branch of ``head_q``    b
                 inverted, context 56
seed 2   19      ``update_here`` of group 15 stuck at 1                          c
seed 2   24      ``group_candidate[10]`` stuck at 1                              c
seed 2   100     the reset term of the dynamic gate enable of group 12 stuck at  c
                 1
default  96      ``~reset_clear_n | intake_here`` of the dynamic gate enable of  c
                 group 14 stuck at 1
default  104     the reset term of the slot gate enable of group 9 removed       d
default  106     the reset term of the slot gate enable of group 5 removed       d
=======  ======  ==============================================================  ======

(a) A descriptor in the main register of the intake when ``reset_clear_n``
falls is consumed by the second cycle of the reset at the latest, because by
then the ring and the write buffer that it may have waited on are cleared.
The spare register is cleared at the first edge of the reset and
``desc_ready`` is held at 0 by ``reset_hold_n``, so no new descriptor
enters, and ``main_valid`` is 0 from the third cycle of the reset on. An
allocation in the reset writes the occupancy, tail, write buffer and drop
counter, and each of them loads its reset value in that same cycle because
their reset has priority. It also writes one slot flag, which has no reset
and is written again when its slot is next allocated. The block therefore
leaves a reset of at least three cycles in the same state with or without
the mutant. The resets run holds two descriptors in the intake across
``rst_n`` (context 11) and checks that they never leave.

(b) Each mutant changes only the value that a context loads when it is
granted in a cycle with ``reset_clear_n`` low (for the rendezvous state also
with an unused code in it). A grant needs ``grant_admit``, a register that
loads 0 in every cycle of the reset, so only the first cycle of a reset can
carry a grant. In the second cycle the context takes the branch without a
grant and loads its reset value, whatever the first cycle left. In between,
the wrong value reaches no output: the ready and grantable bits load 0 in
reset, no grant or credit update can be made, the counters are gated by
``reset_clear_n``, and the status read is refreshed in every cycle, while the
first register access after ``rst_n`` is performed only after the release.
With ``rst_n`` held low for at least 32 cycles, ``reset_clear_n`` is low for
at least 32 consecutive cycles, in test mode as well, where it follows the
port. An unused rendezvous code cannot occur after the first reset, because
every transition loads IDLE, WAIT_CTS, CTS_RECEIVED, WAIT_DONE or the state
itself, and the rendezvous state proof shows that an unused code returns to
IDLE in one cycle. Only a reset of one cycle, below the minimum, could carry
the changed value past the release.

(c) Each mutant opens the dynamic clock gate of a group in cycles in which it
would be closed. ``group_candidate`` drives nothing but these gates. In such a
cycle the core is out of reset, no descriptor of the group is in the intake,
no credit update of the group is in E2 and no level-1 candidate of the group
is valid. No context of the group can then be granted, because a grant needs
a valid candidate, and ``update_hit`` and ``allocate_hit`` are 0 for all its
contexts. The next values of ``spent_q``, ``occupancy_q``, ``head_q`` and
``tail_q`` are then their present values, and the added clock edge loads what
the flops already hold.

(d) The slot flags have no reset, and a flag loads only on ``allocate_hit``,
which implies ``intake_here`` and opens the slot gate without the reset term.
Without the term, the gate is closed only in cycles in which every flag of
the group keeps its value.

Survivors of earlier draws named by the per-context features (contexts 12,
25, 28, 47, 57, 60 and 85, the level-1 picks of groups 3 and 8, the group
pointer and a member grant) were rebuilt then as local mutants of the RTL and
were caught by the sweep and resets runs. They were not rebuilt on this
bench.

8 ECO 1 bench
=============

Release 1.1 adds the ``ISSUED`` register ("Send scheduler: ports and
registers", section 5.2). Its checks are a patch to the testbench and the
reference model of release 1.0 (eco/eco1/bench.patch), which ``make
eco1-src`` applies with the RTL patch to the copy under ``build/eco1/src``.
Release 1.0's files are not changed, and sections 1 to 7 describe them. The
twelve runs keep their plusargs, and no run is added, because the sign-off
command accepts twelve.

8.1 Model
---------

The model keeps the ``clk`` edge of every work request transferred since
the last clear of ``ISSUED`` or the last fall of ``rst_n``. A read counts
the requests before the edge one cycle ahead of the edge that performs it,
and a clear drops every request up to and including the edge that performs
it. Both edges are known only to lie between the first ``clk`` edge after
``cfg_req`` rises and the last one before ``cfg_ack`` is seen, so a read
must lie between the requests certainly counted and those possibly counted
over that window. Because the count is taken at the work link itself, no
latency is allowed for, unlike the 8 cycles of the 16-bit counters. Values
are compared modulo 2^32. ``rst_n`` returns the count to 0, and ``rst_cfg_n``
does not touch it. A read of case I7 that is acknowledged before ``rst_n``
falls, or within 4 ``clk_cfg`` cycles after it, is checked by the same
rule against a copy of the record taken as ``rst_n`` falls.

8.2 Changes to the runs
-----------------------

The table below lists what the patch adds to each run.

============  ====================================================================
Run           Change
============  ====================================================================
every run     Each read-back of the status counters also reads ``ISSUED``, and
              every read of it is checked as in section 8.1.
workload      After the run: cases I1, I2 and I3.
backpressure  After the run: case I1.
invalid       Address 0x000D takes the place of 0x000C in the list of unmapped
              addresses.
resets        Cases I4 and I5, in the read-back after ``rst_n`` and in the two
              rounds of single resets. Cases I6 and I7 at the end of the run.
random        Register reads cover 0x0000 to 0x000C, and clears cover the five
              counters.
sweep         The read-back of reset values includes ``ISSUED``.
============  ====================================================================

The new cases print ``CASE I1`` to ``CASE I7``, as below.

====  ============  ================================================================
Case  Run           Content
====  ============  ================================================================
I1    workload,     ``ISSUED`` read with no traffic after the run equals every
      backpressure  request transferred since the power-up reset. The reads follow
                    the throughput windows.
I2    workload      A clear with no traffic, 40 requests, and a read of 40.
I3    workload      A clear while a request is transferred at every edge of the
                    access, then a read in the stream and one after it, both
                    predicted exactly (section 8.3).
I4    resets        A read in traffic, ``rst_n`` and a read of 0 after it. In each
                    round of single resets, reads just before and just after
                    ``rst_cfg_n`` in traffic, and a read with no traffic that
                    must equal every request since the last ``rst_n``.
I5    resets        A read requested after ``rst_n`` falls, which waits and is
                    performed after the release (reads 0). A read with
                    ``cfg_req`` already high at edge 1 after ``rst_cfg_n`` rises.
I6    resets        Six clears of ``ISSUED`` with no traffic, withdrawn by
                    ``rst_cfg_n`` 1, 6, 11, 21, 31 and 41 ns after ``cfg_req``
                    rises. Before each, 3 requests are sent. The two reads that
                    follow must both give the count before the clear, or both 0.
                    A clear that is acknowledged before the reset must read 0.
                    At least one clear must be withdrawn.
I7    resets        Four reads of ``ISSUED`` with no traffic, with ``rst_n``
                    falling 20, 28, 36 and 44 ``clk`` edges after ``cfg_req``
                    rises, each after 3 requests. A read acknowledged before the
                    fall or within 4 ``clk_cfg`` cycles after it must give the
                    count before the reset (section 8.1), one acknowledged after
                    the release must give 0, and a read after the release must
                    give 0. At least one read must be acknowledged after the
                    fall.
====  ============  ================================================================

Case I6 withdraws its clears as case S2 withdraws register writes, at six
of the same points. Case I7 asserts ``rst_n`` as case L1 does, a number of
``clk`` edges after ``cfg_req`` rises and part of a period more. An access
counts as acknowledged when the bench samples ``cfg_ack`` high at a rising
edge of ``clk_cfg``, one period after the pin rises. In a trace of the
resets run, with displays of ``cfg_ack`` and ``rst_n`` added to the bench,
an undisturbed access raises ``cfg_ack`` 45 ns after ``cfg_req``, and case
I3 places the edge that performs it about 19 ``clk`` edges (22 ns) after
``cfg_req``. The points of I6 therefore lie before the ``clk_cfg`` edge
that samples ``cfg_req`` (1 ns), after it (6 and 11 ns), just before the
performing edge (21 ns), while the acknowledge crosses to ``clk_cfg`` (31
ns) and 4 ns before ``cfg_ack`` would rise (41 ns). In the same trace the
first three reads of I7 raise ``cfg_ack`` 20.8, 12.2 and 3.3 ns after
``rst_n`` falls, and the fourth 6.1 ns before it, so that ``cfg_ack`` is
high as ``rst_n`` falls.

8.3 Clear against a request
---------------------------

Case I3 refills the rings of the 48 workload contexts with every class
disabled, so that a request is transferred in every cycle once the classes
are enabled. The edge that an access performs at depends only on how the
edges of ``clk`` and ``clk_cfg`` interleave over the access, which repeats
closely every second ``clk_cfg`` cycle and exactly every 147. The bench
starts its first read at a falling edge of ``clk_cfg`` at which it and the
next 24 edges of ``clk_cfg`` lie at least 100 ps from every ``clk`` edge. It starts the second
read, the clear and a third read at later falling edges with exactly the
same interleaving over 12 ``clk_cfg`` cycles. Each of the first two reads
then gives the edge up to which a read counts, because the count changes at
every edge, and the two must agree. The clear is performed at the edge after
that one. A request must be transferred at every edge from ``cfg_req`` to
``cfg_ack`` of the clear, so that the clear meets one whatever its edge.
The model then predicts the third read and a read after the stream stops,
each exactly.

Checking the exact value matters because a counter that kept the request of
the clearing edge, or a read taken one edge later, still reads within the
range of section 8.1. Seen at the ports it looks like an access one edge
earlier or later, which only the calibration reveals. Run ``tb_1`` shows the
case failing by one request, on a model that counted up to the edge that
performs the read, with this line of the workload run::

   FAIL 23548.1 ns cycle 20024: case I3: accesses 18 and 18 edges after cfg_req, requests at every edge of the clear, ISSUED 83 in the stream (expected 84), 566 after it (expected 567)

8.4 Readings
------------

The bench takes the following readings where the specification leaves
detail to the design.

==========================  ==================================================================
Subject                     Reading
==========================  ==================================================================
Edge of an access           Two accesses that start where the edges of the two clocks
                            interleave alike are performed at the same number of ``clk``
                            edges after ``cfg_req`` rises, a read and a write alike. The
                            specification leaves the order of an access against transfers
                            within its window free at the ports, so only case I3 relies on
                            this.
One cycle ahead             The edge up to which a read counts is the one before the edge
                            that performs the read.
Read across ``rst_n``       A read requested after ``rst_n`` falls is performed after the
                            release and counts only requests transferred after it. A read
                            acknowledged before ``rst_n`` falls, or within 4 ``clk_cfg``
                            cycles after it, was performed before the reset took hold.
Bus in a withdrawal         The host holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` while
                            ``rst_cfg_n`` withdraws an access and only ``cfg_req`` falls,
                            as in case S2, which meets the hold through the second
                            ``clk_cfg`` edge after the fall that "Send scheduler: ports
                            and registers", section 6.1, asks of the host (section 8.8).
==========================  ==================================================================

8.5 Results
-----------

All twelve runs pass on the patched copy in run ``bench_2`` (``signoff run
signoff/sched_eco1.toml --only lock,design,bench -j 2``), with
``sends_per_kcycle`` 1000 and ``single_sends_per_kcycle`` 1000 as before.
Release 1.0's bench on release 1.0's RTL passes unchanged in run ``tb10_1``
(``signoff run signoff/sched.toml --only lock,design,bench -j 2``) with the
same figures. The table below gives the cycles and wall times of both. Run
``tb10_1`` was taken under a load average of 6 to 16 on 15 cores, and run
``bench_2`` under about 4 to 6.

===============  ==============  ==============  ============  ============
Run              Cycles, 1.0     Cycles, ECO 1   Time, 1.0     Time, ECO 1
===============  ==============  ==============  ============  ============
workload         17,688          20,084          2.1 s         1.5 s
weights          8,789           8,789           0.8 s         0.7 s
backpressure     13,598          13,675          1.6 s         1.0 s
bank_pair        10,512          10,512          1.5 s         0.9 s
full_ring        20,682          20,682          2.2 s         1.5 s
credit           17,221          17,374          1.5 s         1.2 s
rendezvous       2,323           2,552           0.3 s         0.2 s
invalid          106,158         106,541         12.2 s        9.2 s
resets           125,826         129,585         9.9 s         8.7 s
random, seed 1   36,336          36,413          3.7 s         2.5 s
random, seed 2   37,731          37,808          3.8 s         3.0 s
sweep            160,082         160,252         16.0 s        11.6 s
all              556,946         564,267         55 s          42 s
===============  ==============  ==============  ============  ============

The patch adds 7,321 cycles (1.3%), most of them in cases I2 and I3 of the
workload run and in cases I4 to I7 of the resets run. Cases I6 and I7 add
2,543 cycles. Run ``bench_1``, the same check on the bench without them,
made about half an hour before run ``bench_2`` under a load average of
about 3, counted 127,042 cycles and 8.4 s for the resets run and 40 s for
all runs, against 129,585 cycles, 8.7 s and 42 s in run ``bench_2``. The
guideline is 40 s, and the wall time follows the load more than the patch.
Run ``tb_2``, on the bench before cases I6 and I7 and under the load of run
``tb10_1``, took 52 s. The case lines of run ``bench_2`` read as follows.

====  ====================================================================
Case  Result
====  ====================================================================
I1    9,046 requests after the workload and 3,295 after back-pressure
I2    40 after a clear and 40 requests
I3    reads count up to 18 edges after ``cfg_req``, a request at every
      edge of the clear, 83 in the stream and 566 after it, both as
      predicted
I4    411 in traffic and 0 after ``rst_n``; 1,790 and 1,872 after
      ``rst_cfg_n``, equal to the requests since ``rst_n``
I5    0 from the read waiting in ``rst_n``, acknowledged 36 cycles after
      the release; 343 from the read at edge 1 after ``rst_cfg_n``
I6    3 of 3 after the clear withdrawn at 1 ns, which was not performed;
      0 after those at 6, 11, 21, 31 and 41 ns, which were; the second
      read equal to the first each time
I7    3, the count before the reset, from reads sampled as acknowledged
      30.8, 22.2, 13.3 and 3.9 ns after ``rst_n`` fell; 0 after each
      release
====  ====================================================================

8.6 Coverage
------------

The coverage check of run ``bench_mut_1`` (``signoff run
signoff/sched_eco1.toml --only lock,design,bench,coverage,mutants -j 2``)
reaches 100% (509 of 509) of the patched RTL's lines and 100% (216 of 216)
of its branches, with nothing listed as uncovered. It notes 2 points in
constant functions, which are not counted.

8.7 Mutants
-----------

The default draw of run ``bench_mut_1`` catches 28 of 30 over all modules (one
more proved equivalent, one set aside) and 17 of 20 in control logic, the
same counts as release 1.0's bench on release 1.0's RTL (section 7.1). The
five survivors are the changes of section 7.3 for the default draw, with
number 17 in place of 16, and reasons (a) to (d) of that section still
hold, because the ECO changes neither the intake, the rendezvous state nor
the clock gates.

=======  ==============================================================  ======
Number   Change                                                          Reason
=======  ==============================================================  ======
4        ``u_intake.main_valid`` loses its synchronous reset             a
17       bit 2 of the IDLE value that ``next_granted`` loads under       b
         ``clear`` inverted, ``u_rdv`` context 34
96       ``~reset_clear_n | intake_here`` of the dynamic gate enable of  c
         group 14 stuck at 1
104      the reset term of the slot gate enable of group 9 removed       d
106      the reset term of the slot gate enable of group 5 removed       d
=======  ==============================================================  ======

One mutant of the draw lies in the ECO's logic: ``work_valid`` stuck at 1
in the count enable of ``ISSUED`` (number 10). The rendezvous run catches it
at its first counter read-back::

   FAIL 1168.1 ns cycle 993: ISSUED reads 920, expected 8 to 8

The draw of ``--seed 2`` was run on the patched copy with the bench as it
stood before cases I6 and I7, in run ``eco1_mut_seed2`` (``signoff run
signoff/sched_eco1.toml --only lock,design,mutants --seed 2 -j 2``). It
catches 26 of 30 over all modules and 18 of 20 in control logic, with one
more in each proved equivalent, the counts of release 1.0's bench on that
draw (section 7.1). Its six survivors are the seed 2 changes of section
7.3, numbered 0, 93 and 100 as there and 20, 25 and 26 in place of 19, 24
and 25. Its one mutant in the ECO's logic is again ``work_valid`` stuck at
1 in the count enable (number 13), which the rendezvous run catches.

Two local mutants of the counter were also built on the patched copy and
run on the workload and resets runs. Both
read within the range of section 8.1 at every read, and only case I3
catches them, as the table below shows.

============================================  ==========================================
Change                                        Case I3 in the workload run
============================================  ==========================================
A clear leaves the request of its own edge    84 in the stream (expected 83), 567 after
in the transfer register, so it is counted    it (expected 566)
A read also counts the request waiting in     84 in the stream (expected 83), 566 after
the transfer register                         it (expected 565)
============================================  ==========================================

Cases I6 and I7 were each seen to fail on a local change of the RTL. Each
change was made in a scratch copy of ``build/eco1/src``, which was built
with the Verilator command and make step that the bench check of run
``bench_2`` logged, with the copy's paths in place of the patched copy's.
Only the resets run was simulated, with the plusargs of the check
(``+verilator+seed+1 +test=resets +period_ns=1.176``).

A write to ``ISSUED`` that loads its data, as a read-write register would,
in place of clearing the count, fails case I6 at every point where the
clear is performed, the first of them being::

   FAIL 150008.1 ns cycle 127558: clear of ISSUED withdrawn by rst_cfg_n 6.0 ns after cfg_req: reads 164677161 and 164677161, expected 6 or 0

Case I7 then fails at its first point too, because the wrong count carries
over to it. An acknowledge data register that the core reset clears fails
case I7 at the three reads whose ``cfg_ack`` rises after ``rst_n`` falls,
and no other case of the run::

   FAIL 151468.1 ns cycle 128799: read of ISSUED with rst_n 20 edges after cfg_req: acknowledged 30.8 ns after rst_n fell, reads 0 (expected 3 to 3), 0 after the release

The fourth read still returns 3 on that copy, because its ``cfg_ack`` and
``cfg_rdata`` were loaded before ``rst_n`` fell.

8.8 Not checked
---------------

The items below are not checked by the ECO 1 bench.

* Counts of 65,536 and above. The largest count read is 35,514, at the end
  of the sweep run, so bits 16 to 31 of ``ISSUED`` are never read as 1 and
  the wrap at 2^32 is not reached. A counter of 16 bits, or one that
  saturates, would pass. A run of another 30,000 requests would cost about
  2.5 s, which the time guideline does not leave.
* The exact edge of an access. Case I3 predicts exact values only by the
  reading of section 8.4. A design that performs writes and reads at
  different edges could fail I3 while meeting the specification, and the
  case would then have to be read again.
* A withdrawal in which the host changes ``cfg_we``, ``cfg_addr`` or
  ``cfg_wdata`` as well as ``cfg_req``. The register port samples
  ``cfg_req`` at one ``clk_cfg`` edge and the other three at the next, so
  a change between the two edges is performed. A trial of the resets run
  whose withdrawn accesses (case S2 and an early form of case I6) changed
  the bus to a write of ``DROPPED_DESC`` as ``rst_cfg_n`` fell failed at
  every withdrawal 6 to 11 ns after ``cfg_req`` rose. ``DROPPED_DESC`` was
  cleared, an access that the host never presented with ``cfg_req`` high,
  and the access itself was not performed. Such a host breaks the hold
  through the second ``clk_cfg`` edge after the fall that "Send scheduler:
  ports and registers", section 6.1, now states, and the bench holds the
  bus (section 8.4). A port that took the bus at the edge that samples
  ``cfg_req`` would not need the hold, but that would change the RTL of
  releases 1.0 and 1.1.
* A withdrawn clear or a read across ``rst_n`` in traffic. Cases I6 and I7
  run with no requests, so each read has exactly one allowed value. The
  count is 3 to 6, so a clear that left bits 3 and above would not be seen.
  Only the first point of I6 leaves the count, since every later point
  follows the edge that samples ``cfg_req``.
* Offsets 1 and 2 of the withdrawn writes of case S2 both assert
  ``rst_cfg_n`` 6 ns after ``cfg_req`` rises, so its 24 offsets give 23
  points. Case I6 uses offset 1 and not offset 2.
* Gate-level runs of the patched bench.

9 Rule cases
============

Four cases check rules of "Send scheduler: ports and registers" that no
review finding names. They sit in four of the twelve runs, because the
sign-off command accepts no more runs, and print ``CASE <name> pass|fail
<detail>`` with the names below.

9.1 Cases
---------

The table below gives the content of each case and the rule that it
applies, by section of "Send scheduler: ports and registers".

============  ============  ================================================================
Case          Run           Content
============  ============  ================================================================
reload_turns  weights       Contexts 8\ *i* + (*i* mod 8) of class *i* mod 4 for *i* = 0
                            to 15 (one in each group, two in each bank), limit 255.
                            Their rings are filled with every class disabled and kept
                            full by the host, and credit is returned as spent. Grants
                            of each class are counted over 2,000 cycles with weights
                            {1, 0, 0, 0} and then {0, 5, 0, 1}. Each class must take at
                            least N / (4 (S + 1)) less 1 of the N grants, S being the
                            sum of the weights, with no idle cycle, and each class must
                            hold a context with two grantable descriptors in every
                            cycle (section 4).
limit_write   credit        Context 20 (limit 200) streams alone, one credit returned in
                            each cycle, with its ring filled while every class is
                            disabled and then topped up by the host. Its limit is
                            written with 200, 150 and 255, twice. From the rise of
                            ``cfg_req`` to 40 cycles after the handshake, no two cycles
                            in a row may lack a request. The six writes are repeated with
                            context 45 of another group streaming as well, and then every
                            cycle of the window must carry a request. Both rings must hold
                            two descriptors throughout (section 4).
stall_end     backpressure  Contexts 5, 26, 47, 68, 89 and 110 (six groups and banks),
                            limit 255, rings filled with every class disabled and kept
                            full. ``work_ready`` is held at 0 for 1, 2, 3, 5, 8, 20 and 100
                            cycles in turn. A request must be transferred at every edge
                            with ``work_ready`` at 1 in the 30 cycles before each stall
                            and the 40 after it, while at least two rings hold two
                            grantable descriptors (section 4).
single_ack    resets        A write of 0x28 to ``CTX_LIMIT`` of context 104, with
                            ``rst_n`` falling 27.5 to 38 ns after ``cfg_req`` rises in
                            steps of 1.5 ns and held for 32 cycles, and ``cfg_req``
                            lowered 0 to 3 ``clk_cfg`` cycles after ``cfg_ack`` is seen
                            (32 points). A read of ``INFO`` starts in the cycle after
                            ``cfg_ack`` is seen at 0. Write and read must each be
                            acknowledged once, with no acknowledge in the 6 ``clk_cfg``
                            cycles after the read, and ``INFO`` must read 0x08100080.
                            The limit must then read 0 after a write acknowledged
                            within 4 ``clk_cfg`` cycles of the fall and 0x28 after one
                            acknowledged after the release (sections 5.1 and 6.1).
============  ============  ================================================================

The bound of case reload_turns follows from the reload rule. A reload loads
every budget with its weight, so at most S grants are charged to budgets
before the next reload, and N grants hold at least N / (S + 1) reload
grants. Reload grants take the classes that hold a ready context in turn,
so each of the four classes takes at least a quarter of them, less one for
the ends of the window.

In case limit_write a context streaming alone keeps only about six
descriptors in its ring, because its bank is read in every cycle and new
descriptors reach it through the write buffer. The model's ready depth
counts a descriptor only 12 cycles after it was accepted, so the case
takes the model's occupancy as the test of a kept ring.

Case B2 of the credit run counts the latency of a return from the edge that
samples it (cycle *t*) to the edge that transfers the request, which must
be *t* + 9 at the latest (section 3.3).

9.2 Bad copies
--------------

Each rule case and case B2 fail on a copy of the RTL with one deliberate
fault, from a patch in tests/cases. The script tests/bench_selftest.sh
copies rtl/, tb/, model/, signoff/ and design.json for each patch to
build/selftest/bench/<patch>, applies the patch, limits the bench to the
named run and runs ``signoff run signoff/sched.toml --only bench -j 2``
there. It passes only when the named case prints ``fail``. A run whose log
does not begin with its ``RUN`` line and end with one ``BENCH`` line fails
the self-test, as does a patch that does not apply. The table below gives
the case lines of both copies.

================================  ============  ==================================  ===================================
Patch                             Case          Bad copy                            RTL
================================  ============  ==================================  ===================================
arbiter_reload_pointer_shared     reload_turns  grants 1000:1000:0:0 with weights   1143:285:286:286 and 77:1539:77:307
                                                {1, 0, 0, 0}, 0:1428:286:286 with   (at least 249 and 70)
                                                {0, 5, 0, 1}
context_limit_write_clears_ready  limit_write   2 cycles in a row without a         no cycle without a request in any
                                                request after each of the 6 writes  of the 12 writes
                                                alone, none beside context 45
issue_admit_reserves_grant        stall_end     one cycle without a request after   none
                                                each of the 7 stalls
cfg_port_ack_after_core_reset     single_ack    6 of 32 points wrong                0 of 32
event_credit_two_stages           B2            request 10 cycles after the         8 cycles
                                                return
================================  ============  ==================================  ===================================

The points that case single_ack fails on the bad copy are those with
``cfg_req`` lowered 3 cycles after ``cfg_ack`` and ``rst_n`` falling 27.5
to 35 ns after ``cfg_req``. There ``cfg_ack`` falls in the core reset
while ``cfg_req`` is still high and rises again after ``cfg_req`` has
fallen, which the read of ``INFO`` takes as its own acknowledge and reads 0.

The patch event_credit_two_stages puts two register stages ahead of the
event port register. With one stage the request comes at *t* + 9, which the
rule allows and the case passes, so one stage is not a bad copy.

9.3 Bench time
--------------

The bench check of ``signoff run signoff/sched.toml --only
lock,design,bench -j 2`` passes all twelve runs on the RTL, with the cycles
and CPU times below, under a load average of about 4 on 15 cores.

===============  ==========  ========
Run              Cycles      Time
===============  ==========  ========
workload         20,084      1.8 s
weights          16,175      1.9 s
backpressure     15,278      1.6 s
bank_pair        10,512      1.2 s
full_ring        20,682      2.2 s
credit           19,636      1.7 s
rendezvous       2,552       0.3 s
invalid          106,541     9.7 s
resets           138,505     13.3 s
random, seed 1   39,270      3.0 s
random, seed 2   37,051      2.7 s
sweep            160,252     10.2 s
all              586,538     50 s
===============  ==========  ========

The rule cases take 20,060 of these cycles (3.4%): 7,377 in the weights run,
8,886 in the resets run, 2,262 in the credit run and 1,535 in the
backpressure run. The total stays above the guideline of 40 s, and the
wall times follow the load more than the cycle count.

9.4 Coverage and mutants
------------------------

The function checks of ``signoff run signoff/sched.toml --only
lock,design,bench,coverage,mutants -j 3`` pass on the RTL with ``ISSUED``,
the four repairs and the cases above. Coverage reaches 100% of lines (515
of 515) and of branches (221 of 221), with 2 points in constant functions
not counted. The default draw catches 28 of 30 mutants over all modules
(one more proved equivalent, one set aside) and 17 of 20 in control logic,
against bars of 26 and 14. The five survivors are numbers 4, 17, 96, 104
and 106 of the table in section 8.7, with the same changes, and reasons (a)
to (d) of section 7.3 hold for them, because the repairs change neither the
intake, the rendezvous state nor the clock gate enables. The mutation runs
took 1,501 s at three jobs.
