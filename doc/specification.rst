================================
Send scheduler: specification
================================

1 Design
========

The send scheduler ``sched`` is the credit-gated issue stage of the NIC send
path. It takes send descriptors from the host interface, keeps them in one
ring of 16 slots for each destination context, and sends 80-bit work requests
to the packet engine for contexts that hold credit. The NIC carries two
copies, one for each network port. The block is built flat on ASAP7 at
850 MHz from close to 50,000 standard cells by the estimate of section 2,
and eight fakeram_256x64 macros.

The context count is ``NUM_CONTEXTS`` in ``sched_pkg`` (128 in this build,
96 to 160 in steps of 16). Each group of 16 contexts takes one macro, so the
count sets most of the area but not the throughput. The ports, registers,
credit and rendezvous rules and the reset windows are specified in "Send
scheduler: ports and registers", which binds the RTL and the testbench. This
document gives the structure behind them.

A context is ready when its ring holds a descriptor, its credit count is
above zero, it is not waiting on a rendezvous handshake and its class is
enabled. A two-level round-robin arbiter with class weights grants one ready
context per cycle. The grant spends one credit, and the issue pipeline reads
the head descriptor from its bank and presents the work request.

2 Units
=======

The RTL has one module per file. Macros, clock gates and synchronizers sit
behind the wrappers ``sched_sram``, ``sched_clock_gate``, ``sched_sync`` and
``sched_reset_sync``. The flop and cell counts below are estimates for 128
contexts.

===============  ==========================================================  ======  ======
Unit             Function                                                    Flops   Cells
===============  ==========================================================  ======  ======
sched_context    head, tail, occupancy, credit, limit, class, slot flags,     6,270  28,000
                 ready bits
sched_rdv        rendezvous state, three encoded bits per context               400   2,500
sched_arbiter    level 1 (group and class), level 2 (class weights, groups)     500   6,500
sched_intake     skid buffer, slot allocation, large flag, write buffer         600   3,500
sched_event      event port registers, read (E1) and update (E2) stages         100   2,000
sched_store      bank steering, read priority, forwarding, read-data mux         50   2,500
sched_issue      grant pipeline, output queue, work request register            550   2,500
sched_regs       core configuration and status registers                        170   1,500
sched_cfg_port   clk_cfg side of the register port                              100     500
sched_sram       fakeram_256x64 wrapper, one per bank                             0   macro
===============  ==========================================================  ======  ======

The estimates sum to about 8,700 flops and 49,500 cells. Each context holds
head (4 bits), tail (4), occupancy (5), spent credits (8), credit limit (8),
class (2), ready bits (2) and one large flag per slot (16) in
``sched_context``, and three bits of rendezvous state in ``sched_rdv``.

The first synthesis replaces the estimates. The counts below come from the
Yosys run of the flow at SS with LVT cells on commit 0a14c2c, mapped with the
hierarchy kept for the count. The flat netlist has 82,185 cells, 8,251 flops
and 48 clock gates. With the status read of section 3.7 it has 82,972 cells
and 8,641 flops (section 13).

================  ======  ======
Unit              Flops   Cells
================  ======  ======
sched_context      6,324  58,146
sched_arbiter        306  15,817
sched_rdv            385   3,808
sched_store          319   2,253
sched_issue          364   1,738
sched_intake         148   1,518
sched_regs           228   1,302
sched_event           92   1,301
sched_cfg_port        85     366
wrappers and top      14     122
================  ======  ======

The context table costs about 450 cells per context, against the 220 of the
estimate. Most of it is the per-context next-state logic that the grant loop
needs within one cycle (spent count, occupancy, head and ready bits for both
the granted and the not-granted case) and the 16 large flags with their
allocation decode. The count is 1.7 times the planned 48,000. Trial syntheses
of the RTL as it stood just before commit 13158b5 (82,089 cells at 128
contexts), with only ``NUM_CONTEXTS`` changed, gave 63,546 cells at 96
contexts and 101,851 at 160. The build keeps the planned 128 contexts and
eight macros, which the limit of 96,000 cells holds.

3 Pipeline
==========

3.1 Grant path
--------------

Level 1 of the arbiter keeps one candidate for each group of 8 contexts and
each of the 4 classes, 64 in all, registered in cycle G-1. For each group and
class it computes two picks from registered state. One assumes that level 2
grants that candidate in the same cycle and starts after it, wrapping back to
it when it is the only ready context. The other assumes no grant. The level-2
result selects between them.

In cycle G, level 2 checks each candidate against the context's grantable bit:
the ready bit, held back for one cycle when the context's head slot was
allocated in that cycle, so that a slot is granted two cycles after its push
at the earliest. Level 2 then chooses a class and grants one group of that
class by round robin. A budget grant takes the first class with a valid
candidate and budget left at or after the class pointer, which every grant
moves to the class after its own, and takes one unit of that budget. When no
class with a valid candidate has budget left, level 2 reloads every counter
with its class weight and grants in the same cycle. A reload grant takes the
first class with a valid candidate at or after the reload pointer, which only
reload grants move, so budget grants between reloads do not decide which class
a reload serves. A weight of 0 means lowest priority, and the arbiter does not
idle while a context is ready. The grant updates credit, head, occupancy,
rendezvous state and the ready bit of that context at the end of cycle G.

3.2 Issue path
--------------

The grant register drives the macro address in cycle G+1. Read data is
captured in the output queue in G+2, and ``work_valid`` rises in G+3. A
grant is admitted only when the output queue can hold it together with the
grants already in flight, so ``work_ready`` low stalls the arbiter without
dropping a request. The admit bit of the next cycle is registered. It is set
when the requests held after the current edge (output register, 3-entry
queue and read data stage, less one accepted at that edge), the grant in G+1
and, if the current cycle is admitted, the grant of the current cycle sum to
at most 3, one less than the four places of the queue and the output
register. The grant of an admitted cycle is counted whether or not it is
made, because the grant arrives too late for this register. ``work_ready``
is not registered. It drives the output register load enable and the queue
read pointer directly, because a registered ready would present an accepted
request a second time.

3.3 Event path and credits
--------------------------

Credit and rendezvous events are registered at the port (E0). E1 reads the
state of the context named by a credit return through a 128-to-1 mux and
registers it, together with both outcomes of a same-context update in E2
(with and without a grant). E2 computes the update and writes it, and the
grant bit of that cycle selects between the two outcomes, so a grant of the
same context in E1 or E2 is merged. A second return to that context in E1
takes the result of E2 by bypass. Rendezvous events are judged and applied in
the cycle after E0, per context, against the current state.

The table holds the spent credits S of each context (8 bits), not the count
C of "Send scheduler: ports and registers", section 3.1. With C = L - S that
rule becomes

   S' = max(S + g - n, 0)

which does not involve the limit. A limit write therefore changes only the
limit, and a return in flight can never overwrite it. A context paused by a
limit of 0 resumes with its full allowance when the old limit is written
back. The ready bit compares S with L, and ``CTX_STATE`` forms C = L - S on
the status read. A return cut at S = 0 is counted as saturated.

The ready bit is formed from the stored state and from the allocation and
limit write of its own cycle, comparing S with the written limit in the
cycle of the write. Credit returns and rendezvous events can only add
readiness, so they are left out of it, and the bit follows them one cycle
after they are stored.

3.4 Rendezvous
--------------

The intake compares the descriptor length with ``RDV_THRESHOLD`` and stores
the result as the large flag of the slot. A grant of an idle context with a
large head sends an RTS, keeps the descriptor and moves to WAIT_CTS. CTS moves
it to CTS_RECEIVED, and its next grant sends the data and moves it to
WAIT_DONE. DONE returns it to IDLE. The full table is in "Send scheduler:
ports and registers", section 3.2.

The four states use four of the eight codes of three state bits. These flops
are on the free clock and load their next state in every cycle; an unused
code's next state is IDLE, whatever grant or event arrives with it.

3.5 Intake path
---------------

The skid buffer registers the port (I0). In I1 the intake looks up the tail
and occupancy of the context, allocates the slot and computes the large flag.
The descriptor then enters a 4-entry write buffer and is written to its bank
in a cycle in which that bank is not read. A slot counts in the occupancy from
allocation.

A grant whose head slot is still in the write buffer takes the descriptor
from the buffer. A grant that frees the slot (eager or data send) also
cancels the buffered write. An RTS grant copies the descriptor and leaves the
write pending, because the data send that follows reads the same row. With
this forwarding, two contexts of one bank keep issuing one request per cycle
while the host writes to both.

A descriptor for a context whose ring is full holds ``desc_ready`` low until
a grant frees a slot of that context. This blocks the link for all contexts
but loses no descriptor.

3.6 Credit return latency
-------------------------

The table below follows a credit return presented at the port in cycle *t*
to a context that lacks only that credit. The ready bit is loaded a cycle
after the count, because it is formed from the stored count (section 3.3).

=================================  =====================
Step                               Register loads at end
=================================  =====================
Event port register (E0)           *t*
Context state read (E1)            *t* + 1
Count update (E2)                  *t* + 2
Ready bit                          *t* + 3
Level-1 candidate (G-1)            *t* + 4
Grant (G)                          *t* + 5
=================================  =====================

The context is granted in cycle *t* + 5, inside the limit of *t* + 6. Its
work request is on ``work_data`` from cycle *t* + 8.

3.7 Status read
---------------

A read of ``CTX_LIMIT``, ``CTX_CLASS`` or ``CTX_STATE`` takes the fields of
the context named by the held address (occupancy, spent credits, limit, class
and rendezvous code, 26 bits) through two registered stages. In the first,
each group of eight contexts registers the fields of its member named by the
low three bits of the context number, next to the group's own state. In the
second, the group named by the upper five bits is selected, C = L - S is
formed, the rendezvous code is mapped to its two-bit field (an unused code
reads as IDLE) and the result is registered. A group number of 16 or more
selects nothing, and the address decode reads 0 for an invalid context in any
case.

With the access captured in cycle *a*, the group registers load at the end of
*a* + 1, which is the snapshot, the second stage at the end of *a* + 2, and
the access is performed in *a* + 3. These are the cycles of the flat read
that this structure replaced. Both stages load in every cycle, without clock
gate or reset, as a data path. The value read is held by the acknowledge
data register from the cycle of the access until the next access, so
``cfg_rdata`` stays stable while ``cfg_ack`` is 1.

The split keeps the first three levels of the read inside a group. Synthesis
built the flat 128-to-1 read with pairs of contexts from distant groups at
its first levels, and those trees carried about a fifth of the wiring in the
most congested tiles of the core (run R5, which names the nets). The second
stage runs from 16 group registers across the table through a 16-to-1 select
and a 9-bit subtract, about 1,050 ps of the 1,176 ps period by the budget of
section 11, and its slack is reported after placement.

3.8 Issued count
----------------

``ISSUED`` (release 1.1) is a 32-bit register in ``sched_regs``. A transfer
at the work link (``work_valid`` at the pin, after its reset gate, and
``work_ready``) is first registered in ``issued_pending`` and counted at the
next edge. The register breaks the input path, because synthesis builds the
increment with its enable at the head of a 17-level carry chain, which from
``work_ready`` at 530 ps missed the period by 302 ps at SS on the first ECO
placement. The placement puts the pending register beside the counter, near
the register port, so the ``work_ready`` branch crosses the die to one gate
and one register (about 170 um across and 105 um down), where a counter at
the work link would send 32 bits across. The increment chain from the
pending register to the count is register to register and needed two of its
gates in SLVT on the routed layout (ECO 1, section 14).

A write to ``ISSUED``, performed at edge *p* (cycle *a* + 3 of section 3.7),
clears the count and the pending transfer at that edge. A read performed at
*p* takes the count as it stood after edge *p* - 1, which holds every
transfer accepted up to edge *p* - 2. The acknowledge data register has no
reset and loads only at an access, so ``cfg_rdata`` stays stable while
``cfg_ack`` is 1.

The register was added by ECO 1 on the layout of release 1.0 (section 14),
so its cells are placed in the free sites around the register port logic
and the work link and leave every cell of release 1.0 in place.

4 Memories
==========

Each bank is one fakeram_256x64 of 16.72 x 42.0 um, with all pins on M4 at
its west edge and the clock pin near the top. Context *c* is held in bank
*c* mod *B* at row (*c* div *B*) x 16 + slot, where *B* = ``NUM_CONTEXTS`` /
16. The 8 contexts of a group therefore lie in 8 different banks. Reads have
priority over writes.

The kit's simulation model ORs a write into the array. The testbench and the
RTL simulation use the project's model of the macro with plain writes. The
kit has only a typical view of the macro, so its timing is derated by 10% and
paths through it are estimates.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The block has two clocks, named after their ports in both modes. In
functional mode (``func``, with ``scan_en`` and ``test_mode`` at 0) clk runs
at 1.176 ns (850 MHz) and clk_cfg at 10 ns, asynchronous to clk. In shift
mode (``shift``, with ``test_mode`` at 1) both clocks run at 10 ns, and
``scan_en``, which the tester moves between shift and capture, is timed as
an input of both clocks with the scan port budget of section 11.3.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 35 ps
of setup and 8 ps of hold uncertainty and 5% derates early and late. The
register port crosses to the core by a four-phase level handshake, with
request and acknowledge each passing a two-stage synchronizer. Address and
data are held stable while the request is high and are taken as qualified
data. ``cfg_ack`` rises only when an access completes and falls with the
request. A flag that the core is in reset crosses to clk_cfg the same way.
While the flag is seen no access completes, and ``cfg_ack`` falls and stays
low until the next access completes.

5.2 Resets
----------

``sched_reset_sync`` gives each domain two reset signals, described below.
In ``test_mode`` both follow the reset port directly.

=============  ======================  ==================  ======================================
Signal         Assertion               Release             Drives
=============  ======================  ==================  ======================================
reset_hold_n   asynchronous            after two edges     the gates on desc_ready, work_valid
                                                           (clk) and cfg_ack (clk_cfg)
reset_clear_n  two-flop synchronizer   after two edges     all synchronous clears and the
                                                           clock-gate enables
=============  ======================  ==================  ======================================

The ASAP7 scan flop (SDFH) has no asynchronous reset, so all flops clear
synchronously. They take ``reset_clear_n`` rather than ``reset_hold_n``
because an asynchronously asserted reset reaches the clears at an arbitrary
point in the cycle. ``rst_cfg_n`` falling just before a clk_cfg edge could
then clear part of a register-port request and let the rest load, and the
core would perform an access with part of its address or data cleared.
``reset_clear_n`` changes only after an edge, so all clears act at one edge.

``rst_n`` must stay low for at least 32 clk cycles and more than three
clk_cfg periods. The clk_cfg periods give three clk_cfg edges, enough for
the core-in-reset flag to pass its two-stage synchronizer when the first
sample is lost, and the 32 cycles cover the two core edges of
``reset_clear_n`` and the clock-gate enables. At the rated clocks 32 cycles
are 37.6 ns, which meets both. The flag is set three clk edges after
``rst_n`` falls, so it reaches the synchronizer within one clk_cfg period
while clk runs at least three times as fast as clk_cfg. The acknowledge
window of 4 clk_cfg cycles ("Send scheduler: ports and registers", section
6.1) rests on that ratio.
``rst_cfg_n`` must stay low for at least 4 clk_cfg cycles. That leaves three
clean samples after a possibly lost first one, two to pass the synchronizer
and one at which the clears act. Both clocks must run while either reset is
low. The release windows at the ports are given in "Send scheduler: ports
and registers", section 6.2.

5.3 Clock gating
----------------

Each group of 8 contexts has three clock gates (ICG). The first clocks the
configuration (limit and class) and is enabled by a limit or class write to
the group. The second clocks the slot flags and is enabled by a descriptor
of the group in I1. The third clocks tail, head, occupancy and spent credits
and is enabled by a descriptor of the group in I1, a credit update of the
group in E2 or a level-1 candidate of the group, which every grant of the
group needs. The enables are formed from registers and are forced on while
``reset_clear_n`` is asserted, so that gated flops see clock edges during
reset. Only the ready bits and the rendezvous state stay on the free clock
and load in every cycle, because class enables and rendezvous events change
them without an update of the group. The gates pass all edges while ``scan_en`` is 1.

6 Floorplan
===========

6.1 Core size
-------------

The outline was sized from the first synthesis at 128 contexts and frozen
with the RTL (section 13). The plan's estimate of 7,200 um2 of cells
(8,700 scan flops at 0.36 um2 and 41,000 other cells at 0.1 um2) gave a
core of 24,650 um2. Synthesis gave 82,185 cells and 9,293.5 um2 after the
scan swap, 29% more area than estimated, with about 73,900 cells besides
the flops against 41,000 planned (most of them in ``sched_context``, as
section 2 lists). The core is sized as below.

============================================  =============
Item                                          Value
============================================  =============
Cell area after the scan swap (freeze)        9,293.5 um2
8 macros at 16.72 x 42.0 um                   5,617.9 um2
Total at 52% utilization                      28,676 um2
Core, 208.71 x 137.70 um                      28,739.4 um2
Die with 2.16 um margins, 213.03 x 142.02 um  30,254.5 um2
============================================  =============

The die height is the smallest multiple of two rows (0.54 um) that holds the
core at 3:2, so the core holds whole rows and sites. The outline stays
fixed for later netlists, and the floorplan stage reports their utilization
(52.52% with the split status read of section 3.7). Padding adds two sites
of 0.054 x 0.27 um to each of the 8,641 scan flops, about 250 um2, which
the global placer counts in its target density.

6.2 Macro array
---------------

The macros form an array in the south-east corner, two high and four wide,
flush with the south and east core edges. The columns are grouped in two
pairs. In each pair the west column is mirrored (MY) so that both pin edges
face one shared channel. The channel must leave rows at least 14 um long
after the 1 um halo on each side, because shorter rows beside a macro get no
taps, so the pin edges of a pair stand at least 16 um apart. Pinless edges
face each other 1 um apart with no rows between them.

The array is then 4 x 16.72 + 2 x 16 + 1 = 99.9 um wide and 2 x 42.0 + 1 =
85 um high. With its halo it blocks about 101 x 86 um, which leaves 42 um of
the east edge north of the array.

6.3 Placement and pins
----------------------

The issue unit and output queue sit just north of the array, next to the
east pins. The context table takes the west and centre, with the level-2
arbiter at its centre under the event pins. The intake sits at the west edge
beside the descriptor pins, and the register port in the south-west. The pin
edges are listed below.

=====  =====================================================  ===========
Edge   Ports                                                  Signal pins
=====  =====================================================  ===========
West   desc_*, cfg_*, clk_cfg, rst_cfg_n                              159
North  credit_*, rdv_*, clk (middle), rst_n                            29
East   work_*                                                          82
South  scan_en, test_mode, scan_in, scan_out (west of array)           34
=====  =====================================================  ===========

The 82 east pins must fit in the 42 um of edge north of the array, about
0.5 um apart. The longest read path runs about 150 um from the pins of the
westmost pair to the output queue.

The clk pin sits alone in the gap between two north pins nearest the middle
of the core, above the middle of the registers, so that the tree starts near
its centre; in the north-west corner it cost about 40 ps of insertion delay.
clk_cfg keeps its place in the west order but lies on M6, the lowest
horizontal layer of the clock range, on a free track, so that its landing
wires are on the clock layers. The other west pins are on M4 and the north
and south pins on M5.

The context table is placed by field rather than by context: the limits lie
along the north edge, the occupancy, ready and class bits below them, and the
heads, tails and slot flags towards the south, each ordered by group from
west to east. Every table read therefore spans the width of the table, and
its mux tree must stay coherent with the groups (section 3.7). No placement
blockage is used. A soft partial blockage north-west of the array (run R4)
only moved the crowding east, because it treated the wires of the table
reads as a density problem.

7 Clock tree
============

The clk pin enters at the north edge. The tree above the leaf buffers is
routed on M5 to M7 only, and clock wire is estimated with M5 resistance for
that reason. Insertion delay must stay at or under 350 ps and skew at or under
80 ps at SS. The 48 clock gates sit at the leaf level, each ahead of its
group's flops.

The tree builder balances the gated branches only coarsely, so the clock
stage adds delay buffers in front of the early clock gates until their
registers arrive with the free ones. The macros' clock pins are disconnected
while the tree is built and joined to the register tree afterwards. The tree builder would otherwise put them on a
separate macro tree with a different arrival. clk_cfg drives about 100 flops
in the south-west and has no insertion target.

A clock cell pin on a net above the leaf level stands at least 0.4 um from
each M5 strap pair. Beside a strap the M2 to M5 via stacks of the rails fill
M3 and M4, and the router reached such pins over jogs of up to 2.7 um on M2
to M4, which the clock layer rule counts (run R5). The clock stage moves
such cells by whole sites. The clearance alone did not remove the jogs (run
R6): the detailed router takes one layer range for every net and joins two
clock cells that stand a micron or two apart on M2 to M4. A clock stage after
the ECO therefore routes each clock net above the leaf level that has such a
wire again, alone, with M2 to M4 closed to it outside a window of 0.85 um
around each of its pins and with the windows of one net's pins cut apart,
while every other net's wire is held unchanged (run R7). At eight listed
pins where the fixed wires of neighbouring nets left no room for the via
stack, those neighbours (the nets with wires on M1 to M4 within 0.4 um of
the pin) are routed again after the clock nets, and a net whose
obstructions another net's window opened is routed again alone in a second
round; the final layout then has no clock wire above the leaf level off M5
to M7 outside the pin access bound (run R8). The fix stage that follows it
routes its new cells' nets with the whole layout open to the router, which
moved 30 such clock wires back onto M1 to M4 in run R11, so the same
routing runs a second time on the fix stage's layout before the final
stage.

8 Power grid
============

The grid has followpin rails on M1 and M2, vertical straps on M5, and meshes
on M8 and M9. The M5 straps also run over the macros to reach their M4
supply pins. Via stacks from M5 to M8 keep off the reserved tracks of M6 and
M7, so they are one cut wide. Such a stack has about 28 ohm, and the stacks
carry most of the drop, so the M8 straps stand 5.38 um apart, as the M5
straps do, and each rail has one stack in every 5.38 x 5.38 um. The supply
pins are the M9 straps.

Static IR drop must stay at or under 3% of the supply on each rail. Each
SRAM is taken as 3 mW on top of its Liberty power, as the sign-off limits
state, and the power of the logic comes from the activity of the workload
run.

9 Manufacturability rules
=========================

The product rules keep the clock tree above the leaf buffers on M5 to M7,
put one placement site of padding on each side of cells with five or more
signal pins, and reserve one track in four on M6 and M7 for the chip's
routing. A rule script applies them to a run-time copy of the kit settings,
and three reports check the final layout. The reading that the team applies
to each rule and the content of its report are listed below.

===============  ===================================================  ==================================
Rule             Reading                                              Report
===============  ===================================================  ==================================
Clock layers     A clock net is above the leaf level when it drives   Wires and vias of those nets off
                 a buffer, inverter or clock gate. Via stacks and     M5 to M7 outside the 1.0 um
                 landing metal on M1 to M4 within 1.0 um of a pin of  bound, per net and layer
                 a clock cell on that net are pin access.
Padding          The list is the standard cells with five or more     Each listed instance, with the
                 signal pins (clock pins count, supply pins do not),  masters and classes counted
                 which includes SDFH. Macros are not listed and keep
                 a 1 um halo.
Reserved tracks  The tracks are removed from the block's track grid,  Block wires and vias on a
                 and power straps and vias keep off them.             reserved track
===============  ===================================================  ==================================

The bound of 1.0 um covers a via stack with its landing pads and a short jog
to a pin off the routing grid, while a real route on M1 to M4 is longer.
Clock nets above the leaf level are given M5 to M7 as their routing layers.
Each report prints what it counted, and each must show zero violations.

10 Scan
=======

Full scan uses 16 chains. Chain 15 holds the clk_cfg domain (about 100
flops) and chains 0 to 14 the core domain (about 570 flops each), so no
chain crosses clocks and no lockup latch is needed. Flops are swapped to
SDFH after the floorplan and stitched by location after global placement.
SDFH has only a QN output, so each flop inverts the shifted data and a chain
of *n* flops delivers its input complemented *n* times. The flops of the
reset synchronizers stay out of the chains, and no chain ends on the first
stage of a synchronizer.

11 Budgets
==========

No synthesis, placement or timing run had been made when these budgets were
written, so all figures in this section are estimates. The first
synthesis replaces the estimates, and figures from later runs are recorded
in runs/.

11.1 Grant loop
---------------

The tightest loop runs from the candidate and ready registers through the
ready check, class choice, round robin over 16 groups and group grant to 8
contexts, then through the next-state select with the reset folded in, to
the credit and ready registers. Its budget is derived below.

==============================================  ========
Item                                            ps
==============================================  ========
Period                                             1,176
Setup uncertainty                                    -35
SDFH setup                                           -22
Clock-path derate (5% of about 350 ps)               -20
Derated arrival                                    1,099
Before the 5% derate (1,099 / 1.05)                1,047
SDFH clock-to-QN                                     -90
Wire across the context table                       -130
Gates                                                827
==============================================  ========

About 820 ps holds about 19 levels of loaded LVT gates at SS (about 43 ps
each). The level-2 arbiter sits at the centre of the context table to hold
the wire to this figure.

11.2 Read and event paths
-------------------------

The read path takes 240 ps of macro clock-to-output (218 ps plus the 10%
derate of the typical-only view), 22 ps of setup and about 300 ps for 150 um
of buffered wire and the 8-to-1 mux. Its total of about 560 ps is half of the
1,141 ps left after uncertainty.

An event update in one cycle would take the event register, decode across the
table, the 128-to-1 read, the saturating add and the write-back, about
1,160 ps before derates. That exceeds the 1,141 ps available, so the path is
split into E1 and E2 as in section 3.3.

11.3 Ports
----------

Each port budget is the period less the external delay and the setup
uncertainty, as below.

===============================  ============  =============  ==========
Path                             External      Uncertainty    Left
===============================  ============  =============  ==========
Descriptors to first register    470 ps        35 ps          671 ps
Events to first register         590 ps        35 ps          551 ps
work_ready to first register     530 ps        35 ps          611 ps
Last register to work outputs    530 ps        35 ps          611 ps
Register port, both ways         5,000 ps      35 ps          4,965 ps
Scan ports in shift, both ways   5,000 ps      35 ps          4,965 ps
===============================  ============  =============  ==========

12 Verification
===============

The testbench checks the block against the reference model. Its runs are
listed below.

============  ===============================================================
Run           Content
============  ===============================================================
workload      sustained traffic and the two throughput figures
weights       weights 1 and 3 in one group, 24 mixed contexts, {1, 0, 1, 0}
backpressure  ``work_ready`` high and then random, each request leaving once
bank_pair     contexts 0 and 8 of bank 0, one descriptor per cycle
full_ring     a full ring without credit ahead of other contexts
credit        limit writes against returns and grants, pause and resume
rendezvous    the four states, unexpected events, RTS from the write buffer
invalid       descriptors and events for invalid contexts
resets        each reset alone and both, at minimum length, in mid-traffic
              and at each cycle of a register-port transfer
random        random traffic, seeds 1 and 2
============  ===============================================================

The workload run prints ``FIGURE sends_per_kcycle``, the work requests
accepted per 1,000 cycles with two or more contexts ready (at least 1,000),
and ``FIGURE single_sends_per_kcycle`` for one context with credit (at least
500). Each window starts at the first request accepted after the workload
reaches steady state, so pipeline fill is not counted.

A formal proof (formal/sched_rdv.sby) checks that the rendezvous state
reaches IDLE in one cycle from each unused code. Two Murphi models, run by
``make model`` outside CI, check the credit and rendezvous protocol. One
models the messages between a context and its receiver, with an unexpected
message as an error. The other models the grant, event and intake pipeline
cycle by cycle with the stalls, bypasses and forwarding of section 3. Both
check ownership, data, order and deadlock. The earlier rules for cancelling
a buffered write and for limit writes (findings S1 and S4 of "Send
scheduler: design review") are kept in the models as counterexamples, and
each counterexample becomes a testbench case. A four-state simulation checks
that no control output is unknown after reset, and a scan simulation shifts
through all chains.

13 RTL freeze
=============

The RTL was frozen at commit 13158b5, with 128 contexts, and the outline was
frozen with it. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and the change note names it.
One change has been made since: the status read of section 3.7, for the
crowding over the context table that run R5 traced to the flat read's mux
trees (findings R1 to R9 of "Send scheduler: design review"). The outline is
kept, and the floorplan stage reports the utilization of each netlist.

The figures at the freeze and with the status read are listed below.

==========================  ============  ============
Figure                      Freeze        Status read
==========================  ============  ============
Die width                   213.03 um     213.03 um
Die height                  142.02 um     142.02 um
die_area_um2                30,254.5      30,254.5
Core area                   28,739.4 um2  28,739.4 um2
Cells at synthesis          82,185        82,972
Flops at synthesis          8,251         8,641
Cell area at floorplan      9,293.5 um2   9,476.0 um2
Macro area                  5,617.9 um2   5,617.9 um2
Starting utilization        51.89%        52.52%
==========================  ============  ============

14 ECO 1
========

14.1 Scope
----------

Release 1.1 adds the ``ISSUED`` register of section 3.8 and raises the hold
margin of every endpoint to at least 6 ps at SS, TT and FF in both modes.
The chip times the block flat, and flat timing across a hierarchy has been
seen to read hold inside a block 4 to 6 ps worse than the block alone, so the
block's own views carry that margin. Release 1.0 left +1.7 ps at FF on a
scan hop in the store.

Both changes are made as one engineering change on the final database of
release 1.0. Release 1.0's RTL, constraints and stages stay as they are, so
``make`` still rebuilds its database and its sign-off configuration still
signs it off. The RTL and testbench changes are patches in ``eco/eco1``,
which ``make eco1-src`` applies to a copy under ``build/eco1/src``.

14.2 Method
-----------

The ECO is a script on the released database, in the steps below. Each step
saves a database under ``build/eco1`` and is redone only when the content of
its inputs changes.

===============  ==================================================================
Step             Content
===============  ==================================================================
eco1-synth       The patched copy is synthesized with release 1.0's script.
eco1-patch       The fan-in cones of the changed registers (``u_regs.issued*``,
                 ``u_regs.issued_pending``, and ``u_regs.acknowledge_rdata*``, whose
                 read mux gains the new register) are copied from the new netlist
                 into the database. Registers keep their names, so a cone's inputs
                 are found by name. Cells that no longer reach a load are removed.
                 The new cells start at the mean position of the cells they connect
                 to and are legalized with every released cell locked. The added
                 registers are clocked from the nearest leaf nets of the register
                 tree, at most eight more sinks a net, and stitched into one scan
                 chain.
eco1-hold        The patch's nets are buffered and hold is repaired to 9 ps at SS
                 and FF with release 1.0's extracted parasitics on every released
                 net. Released cells keep their masters and places.
eco1-route       Release 1.0's ECO routing step routes the nets of every new cell
                 and every changed pin, restarting on DRT-1231. The routed layout
                 is then extracted and repaired on its own parasitics: nets that
                 the patch reconnected are buffered, the last setup misses are
                 mended on the patch's cells, hold is raised to 8 ps, and the new
                 cells are routed.
eco1-clock       Release 1.0's clock stage, unchanged, on the ECO's database.
eco1-final       Release 1.0's final stage: fill, final database, GDS and SPEF.
===============  ==================================================================

The hold step aims at 9 ps because its parasitics for the rerouted nets are
estimates. On release 1.0's nets the step's parasitics are the final
extraction of release 1.0, on which it read the same +1.734 ps at FF as
sign-off did. The repair on the routed layout aims at 8 ps, 2 ps above the
target, since its parasitics are the routed layout's own. No tool computes
the patch. The copied cones are proved against the new netlist by the
sign-off command's equivalence check, register by register.

14.3 Scan
---------

The 33 added registers are SDFH, as the flow swaps in for every other
register, and are stitched into the core chain that passes through the
register port, between the two registers of ``sched_regs`` whose link is
closest to them. That chain grows by 33 flops, and the longest chain sets
the shift length of a scan load. The added hops are short and are covered by
the hold repair of the same step.

14.4 Sign-off
-------------

The ECO has its own sign-off configuration with the same limits as release
1.0. Its frozen check compares the final layout with release 1.0's final
database: ports, pins, pin order, outline, placement (no released cell moved
or removed, apart from the dead gates named in the configuration) and the
clock tree (apart from the added registers). Its equivalence check compares
the final netlist with the synthesized patched copy, and its RTL check with
the patched RTL.

15 ECO 2: spare modules
=======================

15.1 Scope
----------

Release 1.2 adds spare-cell modules to the layout of release 1.1, so that
later fixes can be made in metal only, on the base layers of release 1.2.
It changes no logic. The first fix planned on the spares is the register
port taking ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at the edge that
samples ``cfg_req`` (section 6.1 of "Send scheduler: ports and registers"),
which is not part of this release. Release 1.1's RTL, constraints and steps
stay as they are, and ECO 2 is a script on release 1.1's final database.

15.2 Module
-----------

Each module holds the 27 spares listed below, each with a tie cell of its
own. The types are those that ECO 1's cones and repairs used most (AND3,
NAND2, AO21, OA22, OA211, the BUFx2 of the hold repair), a complete gate
set, XOR and XNOR for counters, an AO22 with an inverter as a 2:1 select,
one scan flop of the block's own type, two plain flops and one clock gate
for fixes that add state. The plain flops (DFFHQNx1) are there because a
scan flop cannot sit near most grid points of the block's centre, as
section 15.4 measures: its own M2 covers five of the six M2 tracks of its
row over most of its width, and release 1.1's wires, which stay where they
are, leave no such span free there. The plain flop's M2 covers two tracks.
Every spare is LVT, the block's base threshold: the flow reads only
LVT and SLVT, and SLVT is capped by the SLVT share rule. Drive strengths
are the smallest that the flow allows (the ``xp`` sizes are excluded) or,
for the buffers, those that ECO 1 used.

=====================  =====  =====  ==========================================
Master                 Count  Tie    Use
=====================  =====  =====  ==========================================
INVx1_ASAP7_75t_L      2      high   inverter, select complement
BUFx2_ASAP7_75t_L      2      low    buffer, hold delay
BUFx4f_ASAP7_75t_L     1      low    net across the block
NAND2x1_ASAP7_75t_L    2      low    complete set
NOR2x1_ASAP7_75t_L     2      high   complete set
AND2x2_ASAP7_75t_L     1      low    cone gate
OR2x2_ASAP7_75t_L      1      high   cone gate
AND3x1_ASAP7_75t_L     1      low    cone gate, decode
OR3x1_ASAP7_75t_L      1      high   cone gate
AOI21x1_ASAP7_75t_L    1      high   complex gate
OAI21x1_ASAP7_75t_L    1      low    complex gate
AOI22x1_ASAP7_75t_L    1      high   complex gate
OAI22x1_ASAP7_75t_L    1      high   complex gate
AO21x1_ASAP7_75t_L     1      high   cone gate
OA211x2_ASAP7_75t_L    1      low    cone gate
OA22x2_ASAP7_75t_L     1      high   cone gate
AO22x1_ASAP7_75t_L     1      high   2:1 select with an inverter
XOR2x2_ASAP7_75t_L     1      high   counter sum
XNOR2x2_ASAP7_75t_L    1      high   counter sum
SDFHx1_ASAP7_75t_L     1      low    added state in a scan chain
DFFHQNx1_ASAP7_75t_L   2      low    added state within reach
ICGx1_ASAP7_75t_L      1      low    clock gate of added state
TIELOx1_ASAP7_75t_L    13            tie of each spare tied low
TIEHIx1_ASAP7_75t_L    14            tie of each spare tied high
=====================  =====  =====  ==========================================

The table is ``flow/eco2/spare_module.txt``, which the placement step reads;
the tie cells follow from the levels. A module has 54 cells.

15.3 Ties, clocks and scan
--------------------------

Every input of a spare is tied through the TIELO or TIEHI beside it, on a
net of the two cells alone, and every output is left unconnected. A tie
net thus spans about one micrometre of one row and never crosses the
routing of release 1.1 (section 15.5). A combinational spare takes the level
at which its leakage in the TT Liberty tables is lower (for example NAND2
at 378 pW with both inputs low against 975 pW high, and NOR2 at 287 pW
high against 1,042 pW low). The flops and the clock gate have every input
low, so their clocks stand still. The 107 modules leak 3.4 uW at TT and
34.9 uW at SS by the Liberty tables at these levels, tie cells included
(``scripts/spare_leakage.py``).

The clock pins of the spare flops and the clock gate are tied low, not
joined to leaf clock nets. This costs no clock power, no leaf load and no
skew, and the clock tree stays that of release 1.1. A fix that uses the
spares follows the rules below.

- A spare flop joins an ungated leaf net of its own clock, found from the
  clock network, which adds one sink (0.49 fF at CLK) to that net.
- A spare clock gate joins such a leaf net too (2.27 fF at CLK) and drives
  only flops of its own module.
- SDFH and DFFHQN have no reset, so added state is cleared through its D
  logic.
- A scan flop that holds state is stitched in metal into the nearest scan
  chain of its clock domain: SE to the scan-enable net, SI from the chain
  and QN to the next SI. The chain list and the scan shift simulation are
  updated with it.
- A plain flop that holds state is in no scan chain: its state is neither
  controllable nor observable in shift, and the faults of its cone are
  counted as such. A fix that needs its state under scan takes the
  module's SDFH, which may lie farther away (section 15.4).

Unused spares are in no scan chain. Their pins are tied, so their
stuck-at faults cannot be detected. The project generates no patterns,
and the chip's pattern generation should class these faults as tied.

15.4 Grid and pitch
-------------------

The pitch comes from a wire budget. A fix at any point of the
standard-cell area must reach a spare of every type over one wire whose
delay at SS stays within 1% of the clk period (11.76 ps). Driven by the
module's BUFx2 (2.67 kOhm at SS, from the slope of its delay table), a wire
of length *L* on the flow's signal-wire estimate (32.3 Ohm/um, 0.173 fF/um)
adds 0.463 *L* + 0.0028 *L*\ :sup:`2` ps, so *L* may reach 22.4 um.

With modules at the centres of a grid of pitch *px* by *py*, the farthest
point lies (*px* + *py*)/2 from a module, plus the spread of the module's
cells around its point. Thirteen columns by nine rows over the core
(208.71 x 137.70 um) give a pitch of 16.05 x 15.30 um, which leaves about
6 um for the spread. The 24 points that fall on a macro or its halo move
to the nearest point off them, which puts modules into both 14 um channels
between the SRAM columns. A moved point that lands within half a pitch of
a grid point that did not move is dropped, which leaves out ten points of
the eastern channel. That gives 107 modules of 54 cells, 5,778 cells or
6.7% of the block's cells. An earlier plan of eleven by seven points with
one tie pair per module (run E5) left its tie nets unroutable between the
held wires; with a tie cell per spare and sites chosen clear of those
wires (section 15.5) the cells spread farther, so the grid is finer.

The pitch rule is a measured result, per type. As placed in run E6, every
type but the scan flop lies within 22.2 um of every point of the
standard-cell area (the clock gate; the others within 20 um), inside the
22.4 um budget. The scan flop does not: 68 of the 107 SDFH sit more than
12 um from their grid points, up to 67 um in the centre rows, and the
farthest point lies 44.1 um from an SDFH (25.9 ps against 11.76 ps). The
tie step then took 92 spares out (section 15.5), and on the final layout
six more types miss the budget: ICGx1 25.5 um, BUFx2 24.4, AND3x1 23.6,
OA211x2 23.5, OAI22x1 23.2 and XOR2x2 23.0 um. The spare inventory fails
its wire-budget item on these, and the misses are listed. The budget is for one wire driven by a module
buffer (BUFx2 or BUFx4f). An x1 spare (4.9 to 5.8 kOhm at SS) reaches 11 to
13 um within the budget on its own and drives a farther load through one
of its module's buffers. A detour to a spare and back costs two wires.

The spare inventory (``doc/spare_inventory.txt``, written by
``scripts/spare_inventory.tcl`` from the layout) lists each module's place
and cells, the farthest point of the standard-cell area from a spare of
each type, overall and by type, its wire delay against the budget, and the
distances from the centre of the context table, the register port on the
west edge and the issue register by the east edge. The script fails when
any of these is over the budget, when a module lacks a cell or a spare its
tie, or when the spares are fewer than 1% of the block's cells.

15.5 Method
-----------

ECO 2 is a script on release 1.1's final database, in the steps below. Each
step saves a database under ``build/eco2`` and is redone only when the
content of its inputs changes.

===============  ==================================================================
Step             Content
===============  ==================================================================
eco2-place       The fillers are removed and ``flow/eco2/spare_sites.py`` reads every
                 wire of release 1.1. For each module, largest cells first, it puts
                 each spare and its tie cell side by side on the free sites nearest
                 the grid point (12 um at first, wider only where none is found)
                 where the sites and the padding of padded cells are free, no held
                 M1 lies over the pair, no held M2 lies on a track of the cells' own
                 M2, and each output meets a free M2 track. The tie net needs in
                 addition the tracks of the router's access points of its pins free
                 of held M2 from its first point to its last. The router picks one
                 access point for each pin from the cells' shapes alone, the same
                 for every cell of a master, orientation and offset to the tracks,
                 so ``access.tcl`` runs its pin access on a first placement (made
                 with one free track met by every pin of the tie net) and the
                 second placement keeps those points clear. A spare with no such
                 site in reach takes the first placement's rule. ``spares.tcl``
                 creates the cells and tie nets, checks the placement with the
                 padding rule and that no cell of release 1.1 moved.
eco2-route       Every net of release 1.1 is held as fixed shapes for the session,
                 the 2,889 tie nets are routed alone on M2 to M4, below the reserved
                 tracks, in at most four passes, and each held net's wire is
                 compared with its state before. A spare whose tie net keeps a
                 violation after the last pass is taken out with its tie cell and
                 net (at most 150, listed in the step's report). The step fails on a
                 violation that names no tie net, more such spares, any changed
                 wire, a tie net without a wire or a spare pin without an access
                 point.
eco2-final       The spares listed in ``flow/eco2/spares_out.txt`` are taken out
                 with their tie cells and nets (``fix.tcl``), then release 1.0's
                 final stage runs unchanged: fill, final database, GDS and SPEF.
===============  ==================================================================

The sites avoid shorts that the router would not see: it checks new wires
against held ones, but not a cell's own M2 against a held wire, which the
layout rule check of the sign-off would find.

In run E6 the router still took, at some pins, an access point other than
the table's, on a track that a held wire uses, and 92 tie nets kept a
violation after the last pass. Those 92 spares and their tie cells were
taken out. The sign-off command's layout rule and routing checks then found
six spare flops and clock gates whose internal M2 lay within the
corner-to-corner spacing of M2 (20 nm) of a held wire's M2 on the next
track, which the site rule does not check; ``spares_out.txt`` lists them
and the final step takes them out. Release 1.2 thus holds 98 spares fewer
than placed, and the spare inventory lists the modules that lack one.

15.6 Using the spares
---------------------

A metal-only fix takes the spares nearest the change from the inventory,
moves their inputs from the tie nets to the logic, and joins their outputs
to the loads, with no cell added, moved or removed. The changed nets are
routed with every other wire held, as the tie nets are in ``eco2-route``.
Its sign-off keeps ``base_layers`` in the frozen check against release
1.2's database, with the spares that it uses named under ``except``.

The first planned fix makes the register port take ``cfg_we``, ``cfg_addr``
and ``cfg_wdata`` at the edge that samples ``cfg_req``. In release 1.1 the
49 bus registers (``u_cfg_port.request_write``, ``request_addr[15:0]``,
``request_wdata[31:0]``) load while ``request_level`` is low, so they take
the bus one ``clk_cfg`` edge after ``request_pin`` has sampled
``cfg_req``. The fix loads them only while both ``request_level`` and
``request_pin`` are low. In the layout the enable is the QN of
``u_cfg_port.request_level`` (net ``_000080_``), which drives 14 gates, the
scan input of the next flop and two buffers (``place15777``, a BUFx6f with
69 loads, and ``place15778``, a BUFx5 with 17). The bus registers' select
gates are among those loads. The fix takes one spare AND2 of the module
nearest the register port, with the QN of ``request_level`` and the QN of
``u_cfg_port.request_pin`` (net ``_000086_``) at its inputs. Where the
loads of the two buffers are all select gates, the buffers' inputs move to
the AND2's output, and the select gates among the direct loads move to the
module's BUFx4f. A select leg that takes the enable's complement, through an
inverter or otherwise, moves to a spare NAND2 with the same inputs. The
handshake gates keep their connection. Because the port then behaves
differently, the fix carries its own RTL and bench patches, section 6.1 of
"Send scheduler: ports and registers" brought to it, and its own sign-off
configuration, whose frozen check keeps ``base_layers`` (the same cells in
the same places) against release 1.2 with the spares it uses under
``except``.

15.7 Sign-off
-------------

ECO 2 has its own sign-off configuration with the same limits as release
1.0. Its frozen check compares the final layout with release 1.1's final
database: ports, pins, pin order, outline, placement, clock tree and
netlist, with ``spare_*`` excepted. The check counts the spare flops and
clock gates (413 cells in release 1.2) as clock-tree changes although
their clock pins are tied, and it leaves fillers out, so the fillers that
the spares displace need no entry. Its goals are hold of at least 6 ps, at
most 5,778 cells added and 2,889 nets rerouted (the placement's counts),
and no cell moved or removed. Its
equivalence and RTL checks compare the final netlist with ECO 1's patched
copy, since ECO 2 adds no logic.

15.8 Limits of the spares
-------------------------

A module holds 27 spares, three of them flops, one with scan. A fix of a
few gates and at most three flops within one module's reach fits. A change
of ECO 1's size (a 32-bit counter with its increment) does not: its flops
alone need eleven modules, which lie tens of micrometres apart, and a
ripple carry across them misses the 1,176 ps period at SS. Such a change needs new cells, as ECO 1
had.

A module's two BUFx2, its BUFx4f and its inverters serve hold repair, but
at 21.6 um one buffer with its wires adds about 32 ps of hold at FF for
about 60 ps of setup at SS. A hold repair on the spares is planned only
where the setup slack at SS exceeds about 65 ps. A metal-only fix cannot
resize or change the threshold of a cell, so setup is repaired on the
spares only by moving non-critical loads of a high-fanout net behind a
spare buffer.

