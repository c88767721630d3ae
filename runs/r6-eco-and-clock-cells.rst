=========================================================================
Run R6: the ECO stage on run R5, clock cells off the straps, port buffers
=========================================================================

1 Setup
=======

Run R5 (RTL eba4fe1, flow fb5ef2a) was routed to zero violations, and a
part of the sign-off command on its final database, made before any ECO,
left setup at SS 18.8 ps short, hold at FF 4.8 ps short, 30 pins over the
slew limit, work_valid without a port buffer, and 42 misses of the clock
layer rule. This record follows three changes of the flow and their first
runs:

- E2: the ECO stage run on R5's routed database (flow dead408 to cecbad3),
  then the final stage and most of the sign-off command on the result;
- the causes of the clock layer misses and of the missing port buffer, and
  their fixes in the clock and repair stages;
- R6: ``make signoff`` from a clean checkout of the flow with those fixes
  (commits dead408 to 0f6e637), through the stages that the session's time
  allowed.

Thread count 12 throughout.

2 Clock layer misses of run R5
==============================

Each of the 42 misses lies beside a clock cell whose pin stands under or
next to an M5 strap pair. The pairs (VSS and VDD, 0.12 um wide, 0.376 um
together) repeat every 5.376 um, and the M2 to M5 via stacks of the rails
under them fill M3 and M4 of that column, so that no M5 track drops to such
a pin straight down. The router then runs a jog of 0.5 to 2.7 um on M2, M3
or M4 to the nearest free track, beyond the 1.0 um pin-access bound of the
rule. Three examples from R5's final database:

===============================  ======================  ===============  =================
Net (miss)                       Clock cell, pin x (um)  Strap pair (um)  Jog
===============================  ======================  ===============  =================
clknet_0_clk                     clkbuf_1_0_0_clk/A,     61.716-62.092    M4 62.03-63.82
                                 61.54
clknet_1_1_0_clk                 clkbuf_1_1_0_clk/Y,     110.100-110.476  M3/M4 at 110.9
                                 110.52
clknet_3_6__leaf_clk_regs        clkbuf_3_6__f/Y,        136.980-137.356  M4 135.70-136.93
                                 137.73
===============================  ======================  ===============  =================

Of the 1,001 clock cells with a pin on a net above the leaf level, 259
stood within 0.4 um of a strap pair. Three shapes at the clk port (an M4 jog
of 0.12 um between two M5 tracks where the router leaves the M5 pin) have
another cause, not found.

Fix (flow/sched/clock_cells.tcl, used by the clock stage): every such pin
is kept 0.4 um clear of each pair. A cell that is too close moves by the
smallest shift in whole sites that clears all its upper-level pins and
lands off taps, macros and blockages; it is then locked while its
neighbours, and those within two sites (for padding), are legalized around
it, in up to three rounds. On R5's placement the clock stage then moved
259, 3 and 1 cells in its three rounds and left none beside a strap; in
run R6 it moved 288 and left 2 that found no free place.

3 The missing port buffer
=========================

The repair stage buffered a port only where its net also reached logic.
work_valid's net joined one NOR2 to the port and nothing else, so it had no
load to count and no buffer. The rule now reads as the specification's
product rules do: an input feeds buffers only, and an output is driven by a
buffer that drives nothing else; hold buffers count as buffers
(flow/sched/ports.tcl, used by the repair and ECO stages). Run R6's repair
stage inserted 277 port buffers (R5: 272).

4 E2: the ECO stage on run R5
=============================

The stage read signoff's SS and FF parasitics of R5's final database (the
same wires), so its figures before the repair equal signoff's:

.. code-block:: text

   figures on extracted parasitics before the repair:
     setup worst SS -18.79 ps, TNS -38.30 ps; hold SS +8.27 ps, FF -4.77 ps (TNS -12.28)
     30 slew and capacitance lines over their limits

Repair (margins: slew 5%, capacitance 5%, setup 10 ps, hold 5 ps):
repair_design found 9 slew violations and inserted 4 buffers; setup repair
resized 54 cells (10 up, 44 to another threshold voltage) and swapped pins
on 15; hold repair inserted 77 hold buffers for 73 endpoints; 5 port
buffers went in (scan_out 6, 7, 10, 11 and work_valid). The clock cell move
of section 2 ran on the routed layout too: 259 cells moved, 241 held, 227
neighbours made room, 16 still beside a strap after three rounds. In all,
624 cells changed and 1,328 nets lost their wires for rerouting.

Detailed routing, first attempt (DRT pass: violations after it, time):

.. code-block:: text

   pass 0  6,027  25 min
   pass 1    748  29 min
   pass 2  stopped after 3 min:
   [ERROR DRT-1231] Pin u_context.g_context\[14\].large_q\[2\]$_DFFE_PP_/SE does not have access point

The flop and both its neighbours stood where they were before the ECO, so
the pin was not one that the repair touched. The routing part of the stage
is now its own script (flow/sched/eco_route.tcl): it restarts from the
database saved before routing, and on DRT-1231 it reads the pin from the
log, destroys the wires of every signal net of that cell and routes again
(at most twice). The second attempt, with the five nets of that flop freed
first, ran through:

.. code-block:: text

   pass 0  6,035  26.6 min     pass 4  2  2.2 min
   pass 1    745  23.4 min     pass 5  2  0.1 min
   pass 2    586   6.0 min     pass 6  0  2.8 min
   pass 3     45   3.5 min     total 1 h 04 min, peak 31.8 GB

Its own extraction after routing: setup -4.9 ps at SS (one endpoint), hold
-7.4 ps at FF (TNS -81.9 ps), 5 limit lines.

5 Sign-off on E2
================

The final stage ran on the ECO database (fill, DEF, netlist, GDS, SPEF in
about 2 minutes), and the sign-off command ran with ``--only`` on it
(lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, goals; ``-D
stage=../r5/9_final``). The logic checks were left out because the
configuration's synthesized netlist is not R5's.

===========  =======  ==========================================================
Check        Verdict  What it found
===========  =======  ==========================================================
placement    pass
grid         pass
macros       pass
routing      pass     every net routed, no open or short, the LEF rules hold
antenna      N/A      the kit has no antenna rules
drc          pass     no class of error beyond a stock block's; the pending row
                      was left with nothing under it
lvs          pass     every pin and port on its net (no shorts); the pending
                      row was left with nothing under it
ir           pass     1.66% on VDD and 1.64% on VSS (limit 3%)
power        pass
parasitics   pass
corners      pass
electrical   fail     port buffers pass; 5 pins over the 320 ps slew limit at
                      SS (3 at FF), worst _083502_/A1 at 749 ps
slack        fail     setup at SS -4.9 ps at one endpoint
                      (u_arbiter.candidate[189] to
                      u_context.g_context[68].occupancy_q[1]); hold at FF
                      -7.4 ps at 30 endpoints in each mode, all into SRAM
                      write-data pins (worst u_store.entry_data[3][53] to
                      bank 4 wd_in[53])
===========  =======  ==========================================================

The project's rule reports on the same layout: reserved tracks 0 misses,
padding 0 misses on 24,360 instances, SLVT 1.80%; clock layers 155 misses
(57.7 um), against 42 before the ECO.

6 What E2 shows
===============

- DRC, LVS and IR pass on the converged route; their pending rows, which
  held run R3's figures, are removed.
- The five slew pins sit on one net, _017960_: an INVx1 behind test_mode
  in the south-west drives four gates 160 um away. test_mode and scan_en
  are held constant by case analysis in both modes, and the repair did not
  treat the net, while the sign-off limits apply to it. The ECO stage now
  lifts the case analysis for its design repair alone. A check on E2's
  routed database with its final parasitics: repair_design with the case
  analysis kept found 3 slew violations and left the five pins at 749 ps;
  with it lifted it found 4, sized the inverter up to INVx2, added 2
  buffers, and no pin was left over the limit (placement and routing of the
  change not run).
- Moving clock cells on the routed layout was a mistake: the router put
  their rerouted nets on M3 and M4 (155 misses) and the macro clock leaves
  moved, which is where the new hold misses into the SRAM write-data pins
  come from. The ECO stage now only counts clock cells beside a strap; the
  clock stage keeps them clear before any routing.
- One ECO routing costs about an hour here (two full passes of about 25
  minutes each, then the clean-up), whatever the number of changed nets.
  A second ECO round on E2 was not run.

7 Run R6 (clean checkout)
=========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit dead408, with the later flow commits pulled in before the stages
that they change (the stages' content stamps make the result equal to a run
of the last commit). Stage times while other runs shared the machine:

=================  =========  ===================================================
Stage              Time (s)   Figures
=================  =========  ===================================================
synthesis          1,376      82,681 cells
floorplan          26
power grid         195
global placement   934
placement          463
clock tree         614        288 clock cells moved off the straps, 2 left
repair             1,381      setup +6.6 ps, hold SS +10.1 / FF +5.0 ps (estimated)
global route       1,014      overflow 0, usage 35.6%; setup -24.5 ps, hold FF -11.5 ps
route repair       1,692      setup +41.1 ps (40 ps margin), hold FF +4.9 ps
detailed route     5,623      0 violations after five passes
=================  =========  ===================================================

The route-repair margin was raised from 20 to 40 ps after R5's measured
gap of 37 ps between the global routes and extraction.

Detailed routing (violations after each pass, time): 34,586 (25.1 min),
6,855 (32.4 min), 5,639 (21.4 min), 187 (11.0 min), 0 (1.6 min); 1 h 31
min in the router, peak 31.1 GB (R5: nine passes, 1 h 52 min).

The ECO stage then started on the routed database, and its extraction gave
the routed layout's figures before any ECO:

.. code-block:: text

   figures on extracted parasitics before the repair:
     setup worst SS +25.19 ps, TNS 0; hold SS +4.31 ps, FF -4.65 ps (TNS -20.03)
     0 slew and capacitance lines over their limits (case analysis kept)
   clock cells beside an M5 strap: 2

Setup now holds on the routed layout with 25 ps to spare: the step from the
global routes (+41.1 ps) to extraction was 16 ps, against 37 ps in R5. The
stage's repair found 3 slew violations with the case analysis lifted (one
buffer for 3 nets), 82 hold endpoints (83 hold buffers) and no port without
a buffer. The stage was stopped there for the session's end, before its
routing; no 8_eco database of R6 exists.

The project's rule reports on R6's routed database (8_route, before the
ECO): reserved tracks 0 misses, padding 0 misses on 24,409 instances, SLVT
2.01%, and the clock layer rule 63 misses (40.8 um) against R5's 42. The
strap clearance of section 2 did not cure the jogs. Of the 63 shapes, 41
lie within 1 um of a strap pair and 8 under one (R5: 30 and 6 of 42);
Of the 36 segments among them, 19 are on M2 (about 1 to 1.7 um, some
running under a strap column: u_context.dynamic_clk[15] from 61.38 to
62.51 um, across the pair at 61.72 to 62.09 um), 13 on M4 and 4 on M3; the
rest are vias and patches. So the router still drops from M5 on one side of a strap column
and reaches the pin across it in some places. The cause is therefore not only the
pin's distance to the strap; the way down from M5 next to a strap column
(spacing to the wide strap, the rail via stacks on M3 and M4) has to be
read from the router's access paths of a few such nets, which was not done
in the session. The clearance stays in the clock stage for now (setup on the
routed layout is +25.2 ps with it; its own timing cost was not measured)
and is judged again with the next cure.

8 Worst paths of E2 at sign-off
===============================

Setup, func mode at SS (signoff's report, shortened): the grant loop, 27
cells from an arbiter candidate register to a context's occupancy.

.. code-block:: text

   Startpoint: u_arbiter.candidate[189]$_DFF_P_ (clk)
   Endpoint:   u_context.g_context[68].occupancy_q[1]$_DFFE_PP_ (clk)
     0.3148 ^ u_arbiter.candidate[189]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.4133 v u_arbiter.candidate[189]$_DFF_P_/QN
     ...      AND2, OA211, AO21, OA21, OR5, OR5, buffers, NOR2, AO221, AO22,
              NAND2, OR4, AND3, AO21, INV, AND3, AO21, XNOR2, AND2
     1.3976 v u_context.g_context[68].occupancy_q[1]$_DFFE_PP_/D   data arrival
     1.4464 ^ .../CLK; -0.0350 uncertainty; -0.0188 setup        required 1.3926
                                                                 slack   -0.0049

Hold, func mode at FF: a store entry register into the write data of SRAM
bank 4, whose clock leaf buffer clkmacro_4 had been moved by the ECO.

.. code-block:: text

   Startpoint: u_store.entry_data[3][53]$_DFFE_PP_ (clk)
   Endpoint:   u_store.g_bank[4].u_sram.u_macro (clk)
     0.1598 ^ u_store.entry_data[3][53]$_DFFE_PP_/CLK
     0.2456 v u_store.g_bank[4].u_sram.u_macro/wd_in[53]          data arrival
     0.2084 ^ clk of the macro through clkmacro_4 (BUFx8_ASAP7_75t_SL)
              +0.0080 uncertainty, -0.0134 pessimism removal, +0.0500 hold
                                                                 required 0.2530
                                                                 slack   -0.0074

The layout after the ECO round:

.. image:: img/final-e2.png
   :width: 100%

9 Hand-off views of E2
======================

With no final database of the current flow, the views were built from E2's
(``make views-physical views-corner-ss views-corner-ff BUILD=build/r5``,
one thread each, 958 s) and checked (``make check-views BUILD=build/r5``,
899 s): PASS on all 53 items, the two reset hold groups having no timed
path in block or model. Every port group of the models lies within 0.01 ps
of the block at SS and FF; the LEF has 304 signal pins, 91 M8 and M9 strap
shapes and 0 of 554 M6 and 0 of 832 M7 reserved tracks blocked; the GDS
outline, labels and pin shapes match; the four SDC views read alone with
598 port delays each. ``make check-views-selftest`` failed both bad views
on their items (work_valid moved by one track; the rdv_kind setup arc
20 ps late).
