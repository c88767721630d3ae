======================================================================
Run R7: the clock stage on M5 to M7 and sign-off
======================================================================

1 Setup
=======

Run R7 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the clean
clone of run R6, brought to each commit below with ``git pull``. It adds one
stage, ``clock_route`` (``flow/sched/clock_route.tcl``, database 8_clock),
between the ECO stage and the final stage. The stages up to the ECO kept
R6's databases, since the content of their inputs did not change (``make``:
"8_eco.odb: inputs unchanged, kept"); the clock stage, the final stage, the
sign-off command and the project's scripts ran anew at each attempt. The
clone's parent folder held the lock source, so the sign-off command's lock
check ran. Thread count 12 throughout. The checkout of all three attempts
had an empty ``signoff/pending``; the clock layer row was put back after
R7c with its figure, for the project's rule report (the sign-off command
does not judge that rule).

=========  =======  ==============================================================
Attempt    Commit   Outcome
=========  =======  ==============================================================
R7a        e377203  clock stage clean (0 violations, 660 s), all project scripts
                    pass, clock layer rule 0 misses; the sign-off command refused
                    ``--record`` with ``--release`` ("CI and releases compare
                    figures with the record; write it in a run of your own");
                    run again with ``--record``: LVS 33 shorts, DRC 3 new rules
R7b        1a38b25  the other nets' wires given to the router (section 4); the
                    router stayed at 13 to 20 violations on five nets after 18
                    passes; stopped by hand
R7c        f83dd60  those five nets kept on their routes; clock stage clean
                    (944 s), SIGNOFF PASS (28 checks), clock layer rule 17 misses
=========  =======  ==============================================================

The stage was written and tried six times on R6's ECO database outside
``make`` (section 3). Its cause and method are in section 2.

2 Cause and method
==================

The clock layer rule counts every wire of a clock net above the leaf level
on M1 to M4 that does not lie wholly within 1 um of a pin of a clock cell on
the net. R6's final layout had 100 such shapes (68.4 um) on 37 nets. Run
record "Run R6 continued", section 7, read them: most join two clock cells
of one net that stand 0.3 to 2.5 um apart (sibling buffers, a clock gate and
the first buffer it drives) on M2 or M4, where the global routes climb to
M5 and above; the detailed router takes one layer range for every net, and
the trials that held the whole router to M4 or M5 and above could not reach
some buffer pins.

The clock stage keeps the router's layer range and closes M2 to M4 to the
clock nets only where they must not go:

1. It reads each clock net above the leaf level as the rule report does
   (segments with their half width and end extensions, each via box on a
   routing layer below M5) and chooses the nets with any shape outside the
   bound.
2. Every other net is made special for the session, with the shapes of its
   wire as special wiring, so that the router keeps them as fixed shapes and
   routes only the chosen nets; its route guides are set aside, and a copy
   of its wire is kept. Nets listed in ``flow/sched/clock_route_keep.txt``
   are held in the same way even when they miss the rule (section 4).
3. Temporary obstructions cover M2 to M4 over each chosen net's pins, 2 um
   around, with a window at each pin of a chosen net: the pin's box grown
   by 0.85 um. Two windows of one net that overlap are cut apart midway
   between the pins, across the axis along which the pins stand further
   apart, 0.04 um apart and at least 0.12 um from each pin; pins too close
   for that keep their windows joined (three pairs, pins 0.07 to 0.21 um
   apart, whose joins lie within the bound of either pin). The strip
   between two cut windows is obstructed again where another chosen net's
   window opened it.
4. The chosen nets' wires are destroyed, the stored pin access points
   cleared, and the detailed router runs without a pass cap; the stage
   fails on any violation it leaves.
5. Obstructions, special flags and guides are taken back, each held net
   gets its wire copy back, and each held net's wire is compared, as sorted
   geometry, with its state before; the stage fails on any difference.

3 Trials on R6's ECO database
=============================

Each trial ran the stage's script at 12 threads on R6's 8_eco database,
outside ``make``, into a build folder of its own.

=====  ====================================  ==========================================
Trial  Change                                Result
=====  ====================================  ==========================================
T1     windows cut 0.20 um apart, with no    violations 11, 8, 3, 1, then 1 in every
       clearance from the pins               pass to the eleventh; stopped by hand
T2     cut 0.04 um wide, 0.12 um from each   0 violations after four passes, then a
       pin                                   crash in the router's write-back
T3     stored pin access points cleared      0 violations in 422 s; the stage failed
                                             its comparison: 85,914 held nets changed
T4     comparison by sorted geometry         the same 85,914: their wires were gone
T5     wire copies put back                  0 violations in 596 s, no held net
                                             changed; rule report 3 misses (3.5 um)
T6     strips closed again, reading of the   38 nets, 0 violations in 545 s, no held
       wires matched to the rule report's    net changed; rule report 0 misses
=====  ====================================  ==========================================

In all six trials the router did not see the held nets' wires (section 4),
so their routes, and the figures of T5 and T6, ignore those wires; the
sign-off command found the shorts that this made in attempt R7a.

T1: the one violation left was a spacing to an obstruction on M2 at
(52.175, 41.418), by the A pin of clkbuf_4_9_0 of the clock gate of slot
group 15. That pin and the A pin of clkbuf_4_8_0 stand 0.21 um apart in x
and 0.07 um in y, so the cut fell 0.007 um from the pin, and the landing
of the pin's access via reached past it:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: obstruction: obstruction:
           net:clknet_0_u_context.g_gate\[15\].u_slot_gate.gated_clk
     bbox = (52.1750, 41.4180) - (52.1770, 41.4360) on Layer M2

T2: the router finished clean and then stopped the process:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The database carried the pin access points of R6's routing; with the held
nets special the router did not compute them for every pin, and writing the
stored ones back failed. Clearing them before routing (no shape changes)
let the router compute all of them (T3).

T3 and T4: the stage's comparison of the held nets failed on both. A net's
wire read back as NULL after routing: the router reads a special net's
regular wire as fixed shapes, but when it writes its result back it keeps
no regular wire on a special net. The comparison thus failed on a real bad
case; the fix keeps a copy of each held net's wire (a wire of the block,
attached to no net) and attaches it again after routing (T5).

T5: the rule report found three misses, two the stage did not choose:
u_context.config_clk[12] had an M2 segment of 0.95 um whose end
extension reached past the bound, which the stage's first reading (segment
ends without extension) did not count; and on u_context.config_clk[3] and
u_context.g_gate[4].u_slot_gate.gated_clk the router joined a BUFx24's A
pin to the GCLK pin of the clock gate that drives it, 1.2 and 1.4 um apart,
on M2 across the strip between their windows, which the window of the
buffer's own output pin (1.29 um long, on a chosen net) had opened. T6
reads segments and vias as the rule report does and obstructs the strips
again; a strip that would come within 0.12 um of a short pin (under 0.5 um
each way) of a chosen net would stay open (none did).

Timing of T5's database with OpenROAD's extraction (a check outside the
flow): setup +23.4 ps at SS, hold +4.2 ps at SS and +4.1 ps at FF, against
+24.8, +4.7 and +4.5 ps of the ECO stage's own report on R6.
The same check on T6's database gave the same three figures to 0.01 ps.

4 Attempts R7a and R7b: shorts, then crowded pins
=================================================

R7a's clock stage matched trial T6 (38 nets, 0 violations, 660 s; no other
net changed), and every project script passed on its final layout, the
rule reports with 0 clock layer misses. The sign-off command then found:

.. code-block:: text

   FAIL  lvs   6 of 7 items passed
         fail shorts: 33 shorts: _048878_ to _048911_ to net15430 to net16140,
         clknet_0_u_context.g_gate[6].u_slot_gate.gated_clk to
         clknet_4_15_0_u_context.g_gate[6].u_slot_gate.gated_clk to
         clknet_leaf_54_clk_regs to net11821, ... and 28 more
   FAIL  drc   3 of 6 items passed
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm'

Cause: the router reads only the special wiring of a special net, not its
regular wire, so the held nets' wires were invisible to it and the
rerouted clock nets ran through them. None of trials T1 to T6 reported a
violation against a held net, which in hindsight showed it. Fix (1a38b25):
each held net's wire is written as special wiring of the net for the
session (2,111,167 shapes: segments as boxes with their extensions, patches,
vias), and removed again afterwards.

In R7b the router then saw the held wires: 68 violations after its first
pass, then 53, 47, 25, 24, 24, 19, 17, 17, 14, 14, 13, 13, 13, 13, 13, 20
and 20, each pass of the later ones taking one to two minutes. All twenty
left at the eighteenth pass lay on five nets, at pins whose windows on M2 to
M4 the fixed wires of neighbouring nets fill (8 on u_context.dynamic_clk[15],
6 on u_context.dynamic_clk[11], 3 on clknet_0_u_context.config_clk[4], 2 on
the root net of the slot gate of group 4, 1 on that of group 15), for
example:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net13242 net:u_context.dynamic_clk\[15\]
     bbox = (61.3620, 73.6560) - (61.3800, 73.9410) on Layer M3

The run was stopped, and the five nets are kept on their detailed routes
(``flow/sched/clock_route_keep.txt``, f83dd60): the stage routes the other 33
and leaves these with their misses.

5 Attempt R7c
=============

Commit f83dd60. The clock stage chose 33 nets (five kept, section 4), with
232 windows, one pair of pins too close to cut apart, 45 strips and 4,764
temporary obstructions; the held nets' wires became 2,111,733 special
shapes. The router's violations by pass were 38, 21, 11, 2, 1, 1, 1, 1 and
0, in 679 s; the stage took 944 s, and no held net's wire changed. The
final stage took 112 s.

Sign-off command, on the final layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 25113 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` recorded from this run), against R6:

==========================  ==============  ==============
Figure                      R6              R7
==========================  ==============  ==============
Setup, func, SS             +24.8 ps        +26.9 ps
Hold, FF / TT / SS          +3.4 / +6.9 /   +1.7 / +6.5 /
                            +8.6 ps         +8.3 ps
Static IR drop VDD / VSS    1.66 / 1.64%    1.66 / 1.64%
Power                       53.8 mW         53.8 mW
Port skew of clk at SS      27.7 ps         30.9 ps
Clock slew at TT            54.2 ps         54.2 ps
DRC stock markers           25,106          25,113
==========================  ==============  ==============

The worst setup path at SS is the grant loop, as in R6: from
u_arbiter.candidate[171] to u_context.g_context[7].occupancy_q[3], 27 cells,
arrival 1.3313 ns against 1.3582 ns required, slack +26.9 ps. The worst hold
path at FF is a scan hop in the store, u_store.entry_data[2][45]/QN to
u_store.entry_data[3][61]/SI, launched from clkbuf_leaf_68_clk_regs and
captured from clkbuf_leaf_69_clk_regs 37 ps later:

.. code-block:: text

   0.1735 ^ u_store.entry_data[2][45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.2119 v u_store.entry_data[3][61]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   0.2106 ^ u_store.entry_data[3][61]$_DFFE_PP_/CLK
            0.0080 clock uncertainty, -0.0149 reconvergence pessimism,
            0.0066 library hold time
   0.2102   data required time
   0.0017   slack (MET)

The project's scripts of ``make signoff`` on the same layout:

.. code-block:: text

   signoff         SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift      PASS   (16 chains, 634 shift cycles, every bit out as shifted in)
   fourstate       PASS   (no unknown in 3433 clk samples)
   clock-report    PASS   (insertion 322.3 ps, skew 60.1 ps at SS; 221.4 / 57.1 ps at FF)
   rule-reports    FAIL   (clock_layers: misses 17 (10.517 um); reserved tracks,
                           padding and SLVT share pass)
   check-floorplan PASS
   handoff         PASS   (views 376 s, check-views 53 items, 306 s)

The clock layer report, with its misses:

.. code-block:: text

   FAIL  clock_layers     267 nets above the leaf level, 742 leaf nets,
         317.209 um pin access, misses 17 (10.517 um)
   clknet_0_u_context.g_gate\[4\].u_slot_gate.gated_clk M2 segment (86.328 47.394) (87.285 47.412)
   clknet_2_1_0_u_context.dynamic_clk\[12\]  M4 segment (75.648 21.840) (75.768 21.864), 2 vias
   clknet_0_u_context.config_clk\[4\]        M3/M4, 3 segments and 4 vias
   clknet_0_u_context.g_gate\[15\].u_slot_gate.gated_clk M4 segments (48.453 14.112) (50.856 14.136),
                                             (77.376 38.976) (79.545 39.000), 2 vias
   u_context.dynamic_clk\[11\]               M2 segment (88.267 64.710) (89.406 64.728)
   u_context.dynamic_clk\[15\]               M2 segment (61.380 73.620) (62.514 73.638)

Fourteen misses are on the five kept nets and are those of R6's layout on
those nets. The other three are one jog of 0.12 um on M4 between two VIA45
on clknet_2_1_0_u_context.dynamic_clk[12], at the one pair of pins that
stand too close to cut their windows apart, where the join does not lie
within the bound of one pin. The clock layer rule thus stays open with 17
misses, 83 fewer than R6's.

Correction, from run R8 (run record "Run R8", section 2): the jog does not
lie between two pins of that net, whose nearest pins stand 3 um away, but
in the window of another chosen net's pin (the output pin of the BUFx24 on
the root net of the slot gate of group 12), which opened the obstructions
of both nets there.

The stage's own checks: the comparison of the held nets failed in trials T3
and T4 on a real bad case (every held wire gone), and a name in
``clock_route_keep.txt`` that is no clock net above the leaf level stops
the stage (tried with ``u_context.no_such_clk``: "clock_route_keep.txt:
u_context.no_such_clk is no clock net above the leaf level", exit 1). The
stop on remaining router violations was not seen to fail: R7b was stopped by
hand before the router gave up.

6 Run time
==========

Stage times at 12 threads. The stages up to the ECO are run R6's (run
record "Run R6 continued", section 8), which this run kept.

=================  =========  ==================================================
Stage              Time (s)   Note
=================  =========  ==================================================
synthesis to ECO   19,721     run R6, two DRT-1231 restarts in the ECO (about
                              53 minutes of it)
clock stage        944        R7c
final              112        R7c
sign-off command   2,162      R7c
own scripts        1,219      R7c, one after the other
=================  =========  ==================================================

From a clean checkout the stages to GDS take about 5 h 46 min (4 h 53 min
without the ECO's restarts), and ``make signoff`` as a whole 6 h 43 min, so
it misses the six hours aimed at. Detailed routing and the ECO's routing
remain the largest parts; the clock stage adds 16 minutes, most of it pin
access and the router's first passes over the whole die, although it routes
33 nets.
