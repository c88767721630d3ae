===================================
Send scheduler: integration notes
===================================

1 Block
=======

``sched`` is the credit-gated send scheduler of the NIC send path, delivered
as a flat hard block on ASAP7. The NIC places two instances, one for each
network port. An instance takes no parameter overrides, because its context
count is fixed at build time by ``NUM_CONTEXTS`` in ``sched_pkg`` (128). The
ports, the register map and the reset windows are specified in "Send
scheduler: ports and registers". These notes add what the chip needs to
place, route, power and time the block.

Run R8 (``make signoff`` from a clean checkout, after its ECO and clock
stages) is the signed-off layout: the sign-off command gives SIGNOFF PASS
and every script of the project passes on it, the product rule reports
included (run record "Run R8"). The views that ``make views`` builds
(section 10) were built and checked from R8's final layout, which release
1.0 (commit d9ad9ec) carries. Release 2.0 is a new layout (run R11), signed
off the same way; section 13 gives what changes and its figures, and the
views that ``make views`` builds now come from R11's final layout. Each
figure below names the run that gave it.

1.1 Size
--------

The outline was frozen with the RTL ("Send scheduler: specification",
section 13). Its height is 526 rows of 0.27 um, an even number so that the
core between equal margins holds whole rows, and its width is 1.5 times the
height. The core margin is eight rows (2.16 um) on each side. The main
figures are listed below.

============================================  ======================  =====
Figure                                        Value                   Run
============================================  ======================  =====
Die                                           213.03 x 142.02 um      P2
Die area                                      30,254.5 um2            P2
Core margin, each side                        2.16 um                 P2
Core                                          208.71 x 137.70 um      P2
Macros (eight fakeram_256x64)                 5,617.9 um2             P2
Starting utilization, netlist of the freeze   51.89%                  P2
Starting utilization, split status read       52.52%                  R5
============================================  ======================  =====

Later runs keep the frozen outline and report the utilization of their
netlist.

2 Clocks
========

clk (850 MHz) enters alone near the middle of the north edge, on M5 at
x = 106.524 um, above the middle of the registers so that the tree starts
near its centre. clk_cfg (100 MHz, asynchronous to clk) enters on the west
edge, on M6 at y = 74.512 um, so that its landing wires lie on the clock
layers (M5 to M7). Both positions have been in the floorplan since run R4.

The insertion delay of clk from the project's clock report is listed below,
as late arrivals at the register and macro clock pins, in ps.

=====  ========================  ======  =====  =====  =====  =====
Run    Parasitics                Corner  Min    Mean   Max    Skew
=====  ========================  ======  =====  =====  =====  =====
R3     extracted, routed layout  SS      300.0  313.4  334.0  34.0
R3     extracted, routed layout  FF      191.1  206.1  221.6  30.5
R5     estimated, tree database  SS      285.5  306.7  342.3  56.8
R5     estimated, tree database  FF      184.5  200.3  231.2  46.8
R6     extracted, final layout   SS      262.3  284.7  318.7  56.3
R6     extracted, final layout   FF      164.4  184.6  218.0  53.6
R7     extracted, final layout   SS      262.2  284.9  322.3  60.1
R7     extracted, final layout   FF      164.3  184.7  221.4  57.1
R8     extracted, final layout   SS      262.3  285.0  322.5  60.1
R8     extracted, final layout   FF      164.4  184.8  221.5  57.1
R11    extracted, final layout   SS      242.5  265.6  288.5  46.0
R11    extracted, final layout   FF      156.3  171.6  189.2  32.9
=====  ========================  ======  =====  =====  =====  =====

The target is at most 350 ps with at most 80 ps of skew at SS. Run R3's
layout has the earlier clk position in the north-west corner and the netlist
of the freeze (8,166 clock pins). Run R5's tree has the current position and
the split status read (8,556 clock pins), on estimated wires. Run R6's
figures come from its final layout after the ECO stage, with the SRAM clock
pins on the register tree (8,548 register and 8 macro clock pins). Run R7's
come from its final layout after the clock stage, which routed 33 clock
nets above the leaf level again on M5 to M7; the latest pin moved from
318.7 to 322.3 ps. Run R8's come from its final layout, whose clock stage
routed 38 such nets and 262 neighbouring signal nets again. Run R11 is
release 2.0's layout (section 13), built anew from the repaired RTL.

The port budgets of section 3 count from the mean arrival at the block's
registers. The chip must therefore balance its clock at the clk pin so that
this mean arrival lines up with the register clocks of the host interface and
the packet engine. On run R8's signed-off layout the mean late arrival is
285.0 ps at SS and 184.8 ps at FF (project's clock report), and the sign-off
command's mean arrival at the port registers of clk is 265.3 ps at SS and
172.7 ps at FF.
clk_cfg has no insertion target, because the register port is synchronized
inside the block.

3 Port budgets
==============

Each budget below is the external delay that the block's constraints assume
at the pin, counted from the mean clock arrival at the block's registers.
The chip's path from its launching register to an input pin, or from an
output pin to its capturing register, must fit in it. The minimum external
delay is 0 on each port, so the chip's hold margin counts from the same mean
arrival. In the block's constraints each input is driven by a
BUFx4_ASAP7_75t_L and each output carries 10 fF.

==================  =========================================  =======  ==============  ==============
Interface           Ports                                      Clock    Input           Output
==================  =========================================  =======  ==============  ==============
Descriptor link     desc_valid, desc_ctx, desc_data in,        clk      470 ps          470 ps
                    desc_ready out
Events              credit_*, rdv_* in                         clk      590 ps          none
Work request link   work_ready in, work_valid, work_data out   clk      530 ps          530 ps
Register port       cfg_req, cfg_we, cfg_addr, cfg_wdata in,   clk_cfg  5,000 ps (50%)  5,000 ps (50%)
                    cfg_ack, cfg_rdata out
Scan (shift mode)   scan_en, scan_in in, scan_out out          both     5,000 ps (50%)  5,000 ps (50%)
==================  =========================================  =======  ==============  ==============

``rst_n`` and ``rst_cfg_n`` have no clocked budget. Each is asserted
asynchronously, and the block bounds the path from each reset pin to one
period of its clock (1,176 ps for ``rst_n``, 10,000 ps for
``rst_cfg_n``), with clock latency ignored, so that the assertion reaches the
port gates promptly. These exceptions are carried by the stand-alone
constraint views but not by the timing models (section 10.3).
``test_mode`` is static.

4 Resets
========

``rst_n`` resets the core (clk domain) and ``rst_cfg_n`` the register port
(clk_cfg domain). Each is asserted asynchronously and released through a
two-stage synchronizer in its domain, so the two need no order between
them at assertion or at release. Both clocks must run while either reset is
low. Both clocks may run below their rated rates, with clk at least three
times as fast as clk_cfg. The minimum lengths and first accesses are listed
below, with edge 1 as the first rising edge at which the reset is sampled
high.

=========  =======  ===========================  ============================================
Reset      Clock    Minimum low                  First access after release
=========  =======  ===========================  ============================================
rst_n      clk      32 cycles of clk and more    events from edge 3, descriptors from edge 4
                    than 3 periods of clk_cfg
                    (37.6 ns at rated clocks)
rst_cfg_n  clk_cfg  4 cycles                     a pending request is acknowledged once the
                                                 block has left reset
=========  =======  ===========================  ============================================

``rst_cfg_n`` alone leaves the core configured and scheduling. ``rst_n``
alone clears the core, including all rings, counts, limits and classes, and
holds ``cfg_ack`` low until the core leaves reset. A pending access then
waits and is performed once afterwards. An access that the core completed
just before ``rst_n`` took hold can still be acknowledged up to 4 cycles of
clk_cfg after ``rst_n`` falls, and its effect is undone by the reset. The
register port samples its pins through the second rising edge of clk_cfg
after ``rst_cfg_n`` falls, so the controller must hold ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` of an access in progress through that edge.
Otherwise the changed bus can be performed in place of the withdrawn
access. While
``test_mode`` is 1 the resets follow their pins directly. The full behaviour
is given in "Send scheduler: ports and registers", section 6.

5 Scan and test
===============

The test ports (``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``) are on the south edge. Functional mode holds ``scan_en``
and ``test_mode`` at 0. Shift mode holds ``test_mode`` at 1 and runs both
clocks at 10 ns, and the tester moves ``scan_en`` between shift and capture
within the scan budget of section 3. Chains 0 to 14 are clocked by clk and
chain 15 by clk_cfg, and chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. In run P1 chains 0 to 14 held 543 or 544 flops and chain 15
held 89. The chains are stitched again at each placement, so their lengths
follow the netlist.

Each scan flop passes its data inverted, so a chain of *n* flops complements
its input *n* times. The tester holds ``rst_n`` and ``rst_cfg_n`` high during
shift. The flops of the reset synchronizers are not on a chain.

6 Register port
===============

The register port is a four-phase request and acknowledge on clk_cfg, one
access at a time ("Send scheduler: ports and registers", section 5.1). The
controller drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, raises
``cfg_req`` and holds all four until ``cfg_ack`` rises. For a read,
``cfg_rdata`` is valid while ``cfg_ack`` is 1. The controller then lowers
``cfg_req``, the block lowers ``cfg_ack``, and the next access may start in
the cycle after ``cfg_ack`` is seen at 0. All accesses are acknowledged,
including those to unmapped addresses, which read 0 and ignore writes. A
write takes effect in the core before ``cfg_ack`` rises.

6.1 Start-up programming
------------------------

An access may start as soon as the resets rise, and it is acknowledged once
the block has left reset. The registers are programmed in the order below.
Addresses and fields are in "Send scheduler: ports and registers", section
5.2.

1. Read ``INFO`` to confirm the context and bank counts.
2. Write ``CLASS_ENABLE`` to 0. Its reset value enables all four classes.
3. Write ``CTX_CLASS`` for each context in use.
4. Write ``CLASS_WEIGHT`` and ``RDV_THRESHOLD``.
5. Write ``CTX_LIMIT`` for each context in use. This gives the context its
   credits, since the count follows the limit.
6. Write ``CLASS_ENABLE`` with the classes in use.

The threshold must be set before descriptors are posted. A descriptor takes
the threshold in force when it takes its slot, which for a descriptor held
behind a full ring can be long after its transfer, and its large flag is
then fixed. Step 2 holds all grants until step 6, so the arbiter starts with
all contexts programmed.

7 Descriptor link
=================

A descriptor for a context whose ring already holds 16 descriptors is not
accepted until a grant frees a slot of that context. The link has one queue,
so it holds ``desc_ready`` low for all contexts meanwhile (head-of-line
blocking). No accepted descriptor is lost. Software avoids the blocking by
keeping no more than 16 descriptors of a context in the block, counting each
from its posting until its eager or data send is seen through the packet
engine, or by reading the occupancy in ``CTX_STATE`` before posting.

8 Credit limits
===============

The credit count of a context follows its limit. Writing a new limit adds
the difference to the count, so a context is paused by writing its limit to
0 and resumed by writing the old limit back, with no credit lost. A lowered
limit holds back requests until enough returns arrive. Returns beyond the
limit are cut and counted in ``CREDIT_SATURATED``, which stays at 0 while
the receiver returns only spent credits. The rule is given in "Send
scheduler: ports and registers", section 3.1.

9 Physical integration
======================

9.1 Pins
--------

The pins lie at the die edge as listed below, in the instance's drawn
orientation. The west and north pins are spread evenly along the core, the
east pins from 3 um north of the macro array (whose top is at y = 87.168 um)
to the top of the core, and the south pins from the west end of the core to
3 um west of the array (whose west edge is at x = 110.808 um). Spans are pin
centres, read from the floorplan database of run R5. The counts by edge are
those of "Send scheduler: specification", section 6.3 (159, 29, 82 and 34,
304 in all).

=====  ========================================  =====  ====  ======================  =========
Edge   Ports                                     Layer  Pins  Span (um)               Step (um)
=====  ========================================  =====  ====  ======================  =========
West   desc_*, cfg_*, rst_cfg_n                  M4     158   y = 2.604 to 139.404    0.87
West   clk_cfg                                   M6     1     y = 74.512
North  credit_*, rdv_*, rst_n                    M5     28    x = 5.868 to 207.132    7.45
North  clk                                       M5     1     x = 106.524
East   work_*                                    M4     82    y = 90.492 to 139.548   0.61
South  scan_en, test_mode, scan_in, scan_out     M5     34    x = 3.708 to 106.236    3.11
=====  ========================================  =====  ====  ======================  =========

Each pin shape is 0.1 um deep at the outline and one minimum width wide
(24 nm on M4 and M5, 32 nm on M6), on a track of the block's grid.

R8's layout, from which the current views are built, has the pin plan
above, as had R7's, R6's and E2's. Run R3's layout, from which earlier views were built, differed on two
points: its clk pin sat in the north-west corner (x = 5.772 um), and its
clk_cfg pin was on M4 at y = 74.460 um.

9.2 Orientation of the second instance
--------------------------------------

The block is characterized as drawn (R0). A mirrored copy is placed with
``place_macro -orientation``. Mirroring changes no path inside the block, so
the same views serve both instances, but it moves the pin edges as listed
below.

===========  ========================  ==========  ====================  ==========
Orientation  desc_*, cfg_*, clk_cfg    work_*      credit_*, rdv_*, clk  Scan ports
===========  ========================  ==========  ====================  ==========
R0           west                      east        north                 south
MY           east                      west        north                 south
MX           west                      east        south                 north
R180         east                      west        south                 north
===========  ========================  ==========  ====================  ==========

Each instance takes the orientation that puts its descriptor and register
pins towards the host interface, its work request pins towards the packet
engine and its event pins towards the receive path. With the host interface
west of an instance this is R0, and with the host interface east of it, MY.
The chip floorplan is not known to these notes, so no placement of the two
instances is given. In MY the clk pin stays near the middle of the north
edge (106.506 um from the instance's west edge), and the macro array moves to
the south-west corner.

Note that only R0 puts both the pins and the reserved tracks of section 9.4
on the platform's track grids. With the platform's track offsets (M4 and M5
at 0.012 um plus multiples of 0.048 um, M6 and M7 at 0.016 um plus multiples
of 0.064 um), an R0 instance whose origin lies on a multiple of 0.192 um has
each pin and each reserved track on a chip track. A mirrored copy cannot have
both. In MY, an origin at 0.058 um plus a multiple of 0.064 um in x puts the
reserved M7 tracks on chip tracks, and the 63 north and south pins on M5 then
lie at least 8 nm off the chip's M5 tracks. MX has the same conflict between
the reserved M6 tracks and the 240 west and east pins on M4. This follows
from the outline and the track offsets and has not been tried in a chip
floorplan. Because the corridors of the reserved tracks leave no tolerance,
the reserved tracks should be aligned and the offset pins reached off grid.

9.3 Keep-out and halo
---------------------

The block needs nothing outside its outline. Its pins lie at the die edge on
M4, M5 and M6, and the chip's wires reach them on the same layer from
outside. Inside, the core margin keeps the block's cells and rails 2.16 um
from the outline. The LEF abstract, however, obstructs M1 to M5 up to the
outline, with a hole of one minimum spacing around each pin, so a chip cell
or rail that abuts the outline would be flagged against the obstruction.

A placement halo of 2.16 um on each side of the instance is recommended for
the chip's standard cells, equal to the block's core margin. It keeps the
chip's cells, rails and end caps off the obstruction, and leaves a band in
which the pin wires can arrive on M4 and M5 without competing with cell pin
access. This matters most on the west edge (158 M4 pins at 0.87 um) and the
east edge (82 pins at 0.61 um). The value is a recommendation and has not
been checked in a chip layout.

9.4 Routing over the block
--------------------------

The block's signal wiring uses M1 to M7, and M8 and M9 carry its power. One
track in four on M6 and M7 is reserved for the chip and holds no block wire,
strap or via. With the platform's 0.064 um pitch on both layers, the chip has
a reserved track every 0.256 um across the block on each. The positions below
are from the block's track grid, relative to its origin in R0.

=====  ==========  ========================  ======  =================
Layer  Direction   Reserved tracks (um)      Tracks  Blocked in LEF
=====  ==========  ========================  ======  =================
M6     horizontal  y = 0.208 + 0.256 k       554     0
M7     vertical    x = 0.208 + 0.256 k       832     0
=====  ==========  ========================  ======  =================

The LEF abstract obstructs M6 and M7 except for a corridor along each reserved
track, 96 nm wide (the track with half a minimum width and one minimum
spacing on each side). A chip wire over the block must therefore be of
minimum width (32 nm) and centred on a reserved track, and it can change
between M6 and M7 only where two reserved tracks cross. ``make check-views``
found 0 of the 554 M6 and 0 of the 832 M7 reserved tracks blocked in the
abstract of R8's final layout, and the block's reserved-track rule report
found no block wiring on them in the same layout. Chip signals are not planned on M8
and M9 over the block, which hold its supply straps.

9.5 Power and IR drop
---------------------

The block's grid has followpin rails on M1 and M2, vertical straps on M5
(also over the macros, to their M4 supply pins), horizontal straps on M8 and
vertical straps on M9. The supply pins are the M9 straps, one VDD and VSS
pair every 10.8 um, each 0.8 um wide, and the chip's grid connects to the
block there. The LEF abstract also lists the M8 straps as supply pin shapes.
Since run R4 the M8 straps come in pairs every 5.38 um, in place of the
10.75 um of run R3's layout.

The block's limit is a static drop of 3% of the supply on each rail,
measured from its M9 pins. The chip's grid drop up to those pins adds to it,
so the chip's IR budget must hold the drop of its grid on top of the block's
figure. The figures so far are listed below. Both rest on the SRAM's
typical-only view, with each SRAM taken at its Liberty power plus 3 mW
(5.42 mW), and are estimates.

=====  ==================  ======  ======  ==================================
Run    M8 strap pairs      VDD     VSS     Status
=====  ==================  ======  ======  ==================================
R3     every 10.75 um      3.06%   3.00%   sign-off, miss
R4     every 5.38 um       1.66%   1.64%   trial with run R3's instance
                                           powers, not a sign-off figure
E2     every 5.38 um       1.66%   1.64%   signoff ir check on the routed
                                           layout after one ECO round on
                                           run R5, pass (53.7 mW)
R6     every 5.38 um       1.66%   1.64%   signoff ir check on run R6's
                                           final layout after its ECO
                                           stage, pass
R7     every 5.38 um       1.66%   1.64%   signoff ir check on run R7's
                                           final layout after its clock
                                           stage, pass (53.8 mW)
R8     every 5.38 um       1.66%   1.64%   signoff ir check on run R8's
                                           final layout, pass (53.8 mW)
=====  ==================  ======  ======  ==================================

Run R3's sign-off gave 53.2 mW for the block, 43.4 mW of it in the macros,
which is also an estimate.

10 Handover views
=================

10.1 Views
----------

``make views`` writes the views below from the final database into
``build/sched/views``. They are currently built from run R11's final layout
(release 2.0), by the hand-off step of ``make signoff`` (369 s for their
check); sections 10.2 and 10.3 give release 1.0's figures from run R8, and
section 13 release 2.0's.

================  ================================  ==========================================
View              Files                             Content
================  ================================  ==========================================
GDS               sched.gds                         routed layout with fill, each
                                                    fakeram_256x64 as an empty cell, because
                                                    the kit has no layout of the macro
LEF abstract      sched.lef                         outline, signal pins, VDD and VSS as M8
                                                    and M9 strap pins, obstructions on M1 to
                                                    M7 with the reserved tracks open
Liberty, late     sched_ss.lib, sched_ff.lib        func mode at SS (0.63 V, 100 C) and FF,
                                                    output arcs at the latest arrival
Liberty, early    sched_ss_early.lib,               the same with output arcs at the earliest
                  sched_ff_early.lib                arrival, read with ``read_liberty -min``
                                                    for hold
Netlist           sched.v                           final Verilog with scan, without fill, tap
                                                    and end-cap cells
Physical netlist  sched_physical.v                  the same with those cells and the supply
                                                    connections
SPEF              sched_ss.spef, sched_tt.spef,     parasitics of the routed block
                  sched_ff.spef
SDC               sched_func_ss.sdc,                stand-alone constraints for each mode and
                  sched_func_ff.sdc,                corner
                  sched_shift_ss.sdc,
                  sched_shift_ff.sdc
================  ================================  ==========================================

The three SPEF files hold the same extraction, because the kit has one set
of extraction rules. Each Liberty view is written in a session that holds
its corner alone, because with several corners loaded a model takes the slow
clock-to-output. It is written from a copy of the func constraints without
``set_driving_cell``, because the tool would otherwise count the port driver
into each arc, and the drivers are timed at the chip level. The SDC views are the
mode constraints as the sign-off reads them, with each delay that refers to
the mean clock arrival replaced by the block's arrival at that corner, so
that they read without the sign-off installation. Their port delays
therefore count from the clock pin.

10.2 Check
----------

``make check-views`` compares the views with the layout. It checks the LEF
and the GDS against the database, each model in a one-instance wrapper
against the block's port slack at its corner (within 5 ps for each port
group), each func SDC view against the func constraints on the block, and
each SDC view read alone. ``make check-views-selftest`` feeds it two bad
views (a pin moved by one track and an event setup arc 20 ps late), and
passes only when the check fails each on the item changed. ``make signoff`` runs
the views and their check together. The check passed on R8's final layout
(53 items), with the results below; both bad views failed on their items
when the self-test last ran, on R8's views (a pin moved by 0.048 um, and an
event input's setup arc 20 ps late: each failed on its own item).

========================  ===========================================================
Item                      Result, R8
========================  ===========================================================
LEF size and pins         213.03 x 142.02 um, 304 signal pins, 0 differ
LEF supply pins           91 M8 and M9 strap shapes, equal to the database
Reserved tracks           M6 0 of 554 blocked, M7 0 of 832 blocked
Obstructions              M1 to M5 100%, M6 62.6%, M7 62.5%, no pin covered
GDS                       outline, 304 pin labels, 343 pin shapes and the VDD and
                          VSS labels on M9 match the database
Models                    setup and hold of each port group at SS and FF within
                          0.01 ps of the block (reset hold: no timed path in
                          either)
SDC views                 group slacks at SS and FF equal to those of the mode
                          constraints, 598 port delays read without warnings
========================  ===========================================================

10.3 Limits of the views
------------------------

The views carry the following limits, which the chip must allow for.

* The models cover func mode at SS and FF only. Shift mode is timed with the
  netlist, the SPEF and the shift SDC views.
* The tool's lumped driver table missed the resistance of the port wires, so
  each clock-to-output arc is shifted to give the block's arrival at the
  10 fF port load. The slope against the load stays that of the driver, and
  other loads are not checked.
* The models carry no OCV derate. A derate that the chip sets on the instance
  scales the output arcs but not the setup and hold checks of the inputs, so
  with 5% OCV the input checks read optimistic by the amounts below, at most
  32 ps at SS. The chip should keep them as margin until the models carry
  the derate.
* The reset max-delay exceptions of section 3 are not carried by the models.
  The chip bounds its reset nets itself, or times them with the netlist and
  the SDC views.

The optimism of the input checks, as the difference between the block's
slack with 5% OCV and the model's, is listed below in ps, from ``make
check-views`` on R8's final layout. The output checks agree with OCV as well.

==================  ========  =======  ========  =======
Input group         Setup SS  Hold SS  Setup FF  Hold FF
==================  ========  =======  ========  =======
Descriptor inputs   24.3      16.0     15.6      10.8
Event inputs        18.4      17.2     11.6      10.7
work_ready          32.2      17.1     20.3      11.3
Register inputs     8.2       5.8      5.3       3.7
Scan inputs (func)  18.2      14.1     12.1      4.4
==================  ========  =======  ========  =======

11 Release 1.1
==============

Release 1.1 is ECO 1 on release 1.0's layout ("Send scheduler:
specification", section 14): the register ``ISSUED`` at 0x000C and at least
6 ps of hold margin at every endpoint. Its views are built by ``make
eco1-views`` from the final layout of run E3 into ``build/eco1/views`` and
checked by ``make eco1-check-views``, in the same form as section 10.

11.1 What changes for the chip
------------------------------

The outline, the pins, their order and layers, the reserved tracks and the
power entry are those of release 1.0, which the sign-off command's frozen
check confirms on E3's layout. No cell of release 1.0 moved. The clock tree
keeps its buffers and places, and 33 registers hang on five of its leaf nets.
Software that reads ``ISSUED`` can tell release 1.1 from release 1.0, which
reads 0 at 0x000C, only after at least one work request has been accepted
since the last ``rst_n``, because 1.1 also reads 0 after a reset or a clear.
INFO has no free field for a release number.

Scan chain 1 grows from 570 to 603 flops, so a full scan load takes 603
shift cycles, against 570 in release 1.0. The other chains keep their
lengths (569 or 570 in the core, 89 on clk_cfg).

11.2 Figures
------------

The figures of the release 1.1 layout are listed below, from run E3 at the
commit that records it. Hold is at the worst endpoint of each corner, func
and shift alike, with the 8 ps uncertainty and 5% OCV.

==========================================  ==============================  =====
Figure                                      Value                           Run
==========================================  ==============================  =====
Setup at SS, func                           +2.2 ps                         E3
Hold at SS, TT, FF (func and shift)         +17.5, +13.0, +7.2 ps           E3
Insertion delay and skew at SS              324.8 ps, 62.6 ps               E3
Insertion delay and skew at FF              223.9 ps, 59.6 ps               E3
Port skew of clk at SS (bound 58.8 ps)      33.1 ps                         E3
Static IR drop, VDD and VSS                 1.66%, 1.64%                    E3
Power (workload)                            54.1 mW                         E3
Cells on the final layout                   85,983                          E3
View check                                  every item passes               E3
==========================================  ==============================  =====

The models of release 1.1 carry, against the block with 5% OCV, the input
hold optimism below in ps, from ``make eco1-check-views`` on E3's layout.
The chip keeps these amounts as margin, as for release 1.0 (section 10.3).

==================  =======  =======
Input group         Hold SS  Hold FF
==================  =======  =======
Descriptor inputs   16.9     11.5
Event inputs        17.2     11.1
work_ready          20.3     13.1
Register inputs     6.6      4.3
Scan inputs (func)  6.4      4.1
==================  =======  =======

12 Release 1.2
==============

Release 1.2 is ECO 2 on release 1.1's layout ("Send scheduler:
specification", section 15): 107 spare modules for later metal-only fixes,
with no change of logic. It is not released yet: the README gives its
status and the run of its layout. Its views are built by ``make
eco2-views`` into ``build/eco2/views`` and checked by ``make
eco2-check-views``, in the same form as section 10.

12.1 What changes for the chip
------------------------------

The outline, the pins, their order and layers, the reserved tracks, the
power entry, the clock tree and every cell of release 1.1 are unchanged,
which the sign-off command's frozen check confirms. The spares add 5,582
cells (up to 27 spares in each module, each with a tie cell beside it) and
2,791 tie nets on M2 to M4, each joining a spare to its tie cell. The
placement put 5,778 cells; 92 spares whose tie nets kept a router
violation and six whose internal M2 broke the corner spacing to a held
wire were taken out, and the inventory lists the modules that lack a
spare. Their inputs are tied and their outputs are open, so the block's
function, timing arcs and scan chains are those of release 1.1. Their
clock pins are tied low and carry no clock load.

12.2 Spare inventory
--------------------

``doc/spare_inventory.txt`` lists each module's name, place, bounding box
and cells, measured by ``scripts/spare_inventory.tcl`` from the final
database, with the farthest point of the standard-cell area from a spare,
overall and for each type, and the distances from the context table, the
register port and the issue register. Every spare instance is named
``spare_r<row>_c<column>_<type>_<n>``, its tie cell is the same name with
``_tielo`` or ``_tiehi``, and the net between them the same name with
``_lo`` or ``_hi``. Fifteen of the 22 types lie within the wire budget of
every point; the SDFH of a module in the centre rows can lie up to 67 um
from its grid point, and six more types miss the budget by up to 3.1 um
where spares were taken out (specification, section 15.4). The two DFFHQN
of each module serve added state that need not be in a scan chain.

12.3 Metal-only fixes
---------------------

A later fix of the block, or a chip-level ECO that reaches into it, takes
the spares nearest the change from the inventory. Each spare input used
moves from its tie net to the logic, and each output used joins its loads.
No cell is added, moved or removed, so the base layers of release 1.2 stay
as they are and only metal and via masks change. The rules of section 15.3
of the specification apply to spare flops and clock gates (an ungated leaf
net of their own clock, a scan chain of their own domain, a clear through
the D logic), and the limits of its section 15.8 to the size of a fix. The
block owner makes such a fix as a release of its own, with its own sign-off
configuration that keeps ``base_layers`` against release 1.2.

13 Release 2.0
==============

Release 2.0 is the block laid out again from its RTL (run R11), with
ISSUED in the RTL and four repairs of releases 1.0 to 1.2: reload grants
that take the classes with a ready context in turn ("Send scheduler: ports
and registers", section 4), one acknowledge for each register access across
``rst_n`` (section 6.1), no idle cycle after a ``CTX_LIMIT`` write and none
after ``work_ready`` returns. Shift mode times ``scan_en`` as an input of
both clocks with the scan budget of section 3 and a minimum of 0, in place
of case analysis, and the shift views carry it. Its views are built by
``make views`` from R11's final layout into ``build/sched/views`` and
checked by ``make check-views``, in the form of section 10.

13.1 What changes for the chip
------------------------------

The outline, the pins, their order and layers, the reserved tracks and the
power entry follow the same floorplan script as release 1.0, and the
floorplan check passes on R11's layout; the cells, the clock tree and the
routing are new. Scan chains 0 to 13 hold 572 flops, chain 14 holds 571 and
chain 15 (clk_cfg) 89, so a full scan load takes 572 shift cycles. The
tester's ``scan_en`` must meet the shift budget of section 3 at the pin,
counted from the mean clock arrival below; hold from ``scan_en`` has over
100 ps to spare at FF. Software sees the register map of release 1.1
(ISSUED at 0x000C); weight-0 classes now take reload grants in turn, and
``cfg_ack`` stays low from a core reset until the next access completes.

13.2 Figures
------------

The figures of the release 2.0 layout are listed below, from run R11's
sign-off at commit f2ced5e. Hold is at the worst endpoint of each corner,
func and shift alike, with the 8 ps uncertainty and 5% OCV.

==========================================  ==============================  =====
Figure                                      Value                           Run
==========================================  ==============================  =====
Setup at SS, func                           +21.9 ps                        R11
Hold at SS, TT, FF (func and shift)         +19.7, +13.2, +7.2 ps           R11
``scan_en`` hold at SS, FF (shift)          +201.0, +116.3 ps               R11
Insertion delay and skew at SS              288.5 ps, 46.0 ps               R11
Insertion delay and skew at FF              189.2 ps, 32.9 ps               R11
Mean late arrival at the registers, SS, FF  265.6 ps, 171.6 ps              R11
Mean arrival at clk's port registers        246.8 ps, 160.2 ps              R11
(sign-off command), SS, FF
Port skew of clk at SS (bound 58.8 ps)      14.5 ps                         R11
Static IR drop, VDD and VSS                 1.66%, 1.64%                    R11
Power (workload)                            53.8 mW                         R11
Cells on the final layout                   85,806                          R11
View check                                  every item passes               R11
==========================================  ==============================  =====

The chip balances its clock at the clk pin against these mean arrivals, as
section 2 describes for release 1.0; they are about 20 ps earlier at SS and
13 ps earlier at FF than release 1.0's.

The models of release 2.0 carry, against the block with 5% OCV, the input
hold optimism below in ps, from ``make check-views`` on R11's layout. The
chip keeps these amounts as margin, as for release 1.0 (section 10.3).

==================  =======  =======
Input group         Hold SS  Hold FF
==================  =======  =======
Descriptor inputs   15.0     10.6
Event inputs        14.7     10.5
work_ready          19.1     12.5
Register inputs     6.1      3.8
Scan inputs (func)  12.5     4.1
==================  =======  =======
