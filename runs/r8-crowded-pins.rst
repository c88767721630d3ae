======================================================================
Run R8: crowded clock pins routed with their neighbours freed
======================================================================

1 Setup
=======

Run R8 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the clean
clone of runs R6 and R7, brought to each commit below with ``git pull``. The
stages up to the ECO kept R6's databases, since the content of their inputs
did not change ("8_eco.odb: inputs unchanged, kept"); the clock stage, the
final stage, the sign-off command and the project's scripts ran anew. The
clone's parent folder held the lock source, so the sign-off command's lock
check ran. Thread count 12 throughout.

=========  =======  ==============================================================
Attempt    Commit   Outcome
=========  =======  ==============================================================
R8a        fbb3095  clock stage: the 38 nets routed clean (906 s); the routing of
                    the 262 freed nets in the same session stopped at once with
                    DRT-0218 on each of them; stage failed after 1,185 s
R8b        2329106  each routing in its own process; clock stage clean in two
                    rounds (2,443 s), clock layer rule 0 misses, SIGNOFF PASS
                    (28 checks), every project script passes; ``make`` exit 1
                    from its own reading of the verdict (section 4)
R8c        8cdb4c2  verdict read fixed, ``signoff/pending`` empty; every stage
                    kept from R8b; SIGNOFF PASS, every project
                    script passes, ``make`` exit 0 in 3,410 s
=========  =======  ==============================================================

2 Cause and method
==================

Run R7 left 17 clock layer misses (run record "Run R7", section 5). Fourteen
lay on five nets that the clock stage kept on their routes, since with every
other net's wire fixed the router stayed at 13 to 20 violations on them
after 18 passes. Those violations sat at eight pins, whose windows on M2 to
M4 the fixed wires of neighbouring signal nets fill, so that the via stack
from the M1 pin to M5 found no room:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:net13242 net:u_context.dynamic_clk\[15\]
     bbox = (61.3620, 73.6560) - (61.3800, 73.9410) on Layer M3
   violation type: Short
     srcs: net:clknet_0_u_context.config_clk\[4\] net:net14166
     bbox = (98.7650, 122.5440) - (98.8490, 122.5680) on Layer M4

The remaining three misses, one M4 jog of 0.096 um between two VIA45 on
clknet_2_1_0_u_context.dynamic_clk[12] at (75.66 to 75.76, 21.85), were
read in R7's record as lying between two pins of that net too close to cut
their windows apart. A reading of the net's pins on R6's ECO database shows
otherwise: its nearest pins stand 3 um away (78.64 and 71.73 um in x). The
jog lies in the window of another chosen net's pin, the 1.29 um long output
pin of the BUFx24 that drives the root net of the slot gate of group 12
(75.96 to 77.26 um in x, 21.36 to 21.57 um in y), and obstructions are
shared by all nets, so that window opened M4 to dynamic_clk[12] as well.

The clock stage (``flow/sched/clock_route.tcl``, driven by
``flow/sched/clock_route.sh``) now works in rounds, each routing in an
OpenROAD process of its own:

1. Route step: the clock nets above the leaf level with wires off M5 to M7
   are chosen and routed as in R7, with every other net held as special
   wiring and M2 to M4 closed outside the windows at their pins. At the
   pins listed in ``flow/sched/clock_route_crowded.txt`` (the eight pins of
   R7b's last violations), every other net with a wire on M1 to M4 within
   0.4 um of the pin, clock nets above the leaf level excepted, is freed:
   its wire is destroyed and it is made special without special wiring, so
   that the router does not see it. After routing, the freed nets get their
   guides back and stay unrouted; every held net is compared with its state
   before, as in R7.
2. Freed step, in a new process: the freed nets are routed, with no
   obstruction and every other net held, the new clock wires among them.
   The stage fails on any violation, on a freed net left without a wire,
   and on any change to a held net's wire.
3. The nets that still have wires off M5 to M7 are chosen again in the next
   round, alone, so that no other chosen net's window opens their
   obstructions. The route step of a round that finds none, or of the round
   after the third, saves 8_clock.

3 Attempt R8a: one routing per session
======================================

R8a ran both routings in one OpenROAD session. The first routed the 38
chosen nets clean (violations 36, 19, 6, 2, 1, 1, 1, 1 and 0, 906 s); the
second stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net net15411
   [ERROR DRT-0218] Guide is not connected to design for net _078123_
   ...
   Error: clock_route.tcl, 860 DRT-0218

Each of the 262 freed nets got this error. The second call did not print
"Reading design" (DRT-0150): the router had kept the design of its first
call, in which the freed nets were special nets without wiring, and so
found their guides unconnected. Fix (2329106): each routing runs in its
own process (``clock_route.sh``), which hands over databases 8_clock_1a,
8_clock_1b and so on and the list of freed nets.

4 Attempt R8b
=============

Commit 2329106. The stage's report (``build/sched/reports/clock_route.txt``),
shortened:

.. code-block:: text

   clock nets above the leaf level: 267
   nets with wires on M1 to M4 outside the pin access bound before the stage: 38
   round 1: 38 nets to route; at 8 pins of them, 262 neighbouring nets freed
     freed nets' wire length (long sides of the boxes): 10794.0 um before
     windows at pins: 279, pairs of one net too close to cut apart: 3
     strips between cut windows: 56, left open at short pins: 0
     temporary obstructions on M2, M3, M4: 6402
     routing 1a: 0 violations in 834 s
     held nets whose wire changed: 0
     routing 1b: 0 violations in 725 s
     freed nets' wire length (long sides of the boxes): 11187.6 um after, 0 without a wire
     held nets whose wire changed: 0
   nets with wires on M1 to M4 outside the pin access bound after round 1: 1
     clknet_2_1_0_u_context.dynamic_clk\[12\]: 3 (M4 segment 75660 21852 75756 21852; ...)
   round 2: 1 nets to route; at 0 pins of them, 0 neighbouring nets freed
     windows at pins: 5, pairs of one net too close to cut apart: 0
     strips between cut windows: 1, left open at short pins: 0
     temporary obstructions on M2, M3, M4: 45
     routing 2a: 0 violations in 22 s
     held nets whose wire changed: 0
   nets with wires on M1 to M4 outside the pin access bound after round 2: 0
   nets with wires on M1 to M4 outside the pin access bound after the stage: 0

The router's violations by pass: routing 1a 36, 19, 6, 2, 1, 1, 1, 1 and
0; routing 1b (the freed nets) 1,870, 416, 258, 26, 10, 10 and 0; routing 2a
0 after its first pass. The stage took 2,443 s and the final stage 126 s.

Sign-off command, on the final layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  slack        42 of 42 items passed, 695 s
   PASS  drc          3 of 3 items passed, 1270 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 25282 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  clocks       16 of 16 items passed, 1893 s
   PASS  routing      5 of 5 items passed, 1901 s
   SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` recorded from this run), against R7:

==========================  ==============  ==============
Figure                      R7              R8
==========================  ==============  ==============
Setup, func, SS             +26.9 ps        +26.7 ps
Hold, FF / TT / SS          +1.7 / +6.5 /   +1.7 / +7.0 /
                            +8.3 ps         +6.6 ps
Static IR drop VDD / VSS    1.66 / 1.64%    1.66 / 1.64%
Power                       53.8 mW         53.8 mW
Port skew of clk at SS      30.9 ps         30.9 ps
Clock slew at TT            54.2 ps         54.1 ps
DRC stock markers           25,113          25,282
Wire length                 762,091 um      762,400 um
==========================  ==============  ==============

The worst setup path at SS is the grant loop, as in R7: from
u_arbiter.candidate[171] to u_context.g_context[7].occupancy_q[3], arrival
1.3316 ns against 1.3583 ns required, slack +26.7 ps. The worst hold path at
FF is R7's scan hop in the store, u_store.entry_data[2][45]/QN to
u_store.entry_data[3][61]/SI:

.. code-block:: text

   0.1736 ^ u_store.entry_data[2][45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.2120 v u_store.entry_data[3][61]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   0.2107 ^ u_store.entry_data[3][61]$_DFFE_PP_/CLK
            0.0080 clock uncertainty, -0.0150 reconvergence pessimism,
            0.0066 library hold time
   0.2103   data required time
   0.0017   slack (MET)

The worst hold path at SS moved to a scan input, scan_in[12] to
u_store.entry_data[1][6]/SI, +6.6 ps (R7: +8.3 ps).

The project's scripts of ``make signoff`` on the same layout:

.. code-block:: text

   signoff         SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift      PASS   (16 chains, 634 shift cycles, every bit out as shifted in)
   fourstate       PASS   (no unknown in 3433 clk samples)
   clock-report    PASS   (insertion 322.5 ps, skew 60.1 ps at SS; 221.5 / 57.1 ps at FF)
   rule-reports    PASS   (reserved tracks 0 misses; clock_layers 267 nets above the
                           leaf level, 315.498 um pin access, misses 0 (0.000 um);
                           padding 0 misses on 24409 instances; SLVT 2.01%)
   check-floorplan PASS
   handoff         PASS   (views 334 s, check-views 53 items, 272 s)

``make`` nonetheless ended with exit status 1: the target compared the
whole verdict line with the words "SIGNOFF PASS", and the command prints
the design and its counts after them, so a passing command counted as a
failure. Runs R3 to R7 never showed it, since a script or the command had
failed in each. Fix (8cdb4c2): the verdict passes when its line starts with
"SIGNOFF PASS" followed by a space or the end of the line; tried by hand
on six lines (the full pass line and "SIGNOFF PASS" pass; "SIGNOFF OPEN
...", "SIGNOFF PASSED", "SIGNOFF FAIL ..." and an empty line fail). The
same commit empties ``signoff/pending``, whose last row was the clock layer
rule. Section 5 gives attempt R8c, the same ``make signoff`` with the fix.

5 Attempt R8c
=============

Commit 8cdb4c2, the same clean clone. Every stage was kept ("9_final.odb:
inputs unchanged, kept"); the sign-off command (with ``--record``) and the
project's scripts ran again on R8b's final layout, and ``make`` ended with
exit status 0 after 3,410 s:

.. code-block:: text

   signoff         SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift      PASS
   fourstate       PASS
   clock-report    PASS
   rule-reports    PASS
   check-floorplan PASS
   handoff         PASS
   rc=0 seconds=3410

The recorded figures equal R8b's in every row of ``runs/signoff.csv``; the
command's own figures differ only in the bench's simulation time (41.2 s
against 48.6 s). The command took about 2,220 s and the scripts about
1,190 s.

6 The stage's own checks
========================

* A line of ``clock_route_crowded.txt`` that names no clock cell's pin on a
  clock net above the leaf level stops the stage (tried with
  ``clkbuf_0_u_context.dynamic_clk[15]/Y_NOPE`` in a copy of the flow:
  "clkbuf_0_u_context.dynamic_clk[15]/Y_NOPE is no clock cell's pin on a
  clock net above the leaf level", exit 1).
* The comparison of the held nets failed on a real bad case in R7's trials
  T3 and T4 (run record "Run R7", section 3).
* The stop on remaining router violations has still not been seen to fail:
  every routing of R8 ended at zero, and R7b was stopped by hand. A trial
  after R8c ran the route step of round 2 on R8's database 8_clock_1b (one
  net, clknet_2_1_0_u_context.dynamic_clk[12]) with a copy of the flow whose
  windows were cut to 0.01 um, so that the router could not reach the net's
  pins, at 4 threads under a one-hour time-out: the router stayed at 21 to
  32 violations for 53 passes and the time-out ended it (exit 124) before
  the router gave up. Such a run is ended by the stage's time bound
  (``ROUTE_TIME_LIMIT``, 4 h), not by the stop.
* The stop on a freed net left without a wire was not seen to fail.
* The rule reports' self-test (``make rule-reports-selftest``) ran on R8's
  final layout after R8c, and each of its four bad cases failed as it must:

  .. code-block:: text

     rule_reserved_track: failed as it must
       FAIL  reserved_tracks  missed/checked block M6 0/45855, block M7 1/11973, ..., misses 1
     rule_clock_layer: failed as it must
       FAIL  clock_layers     267 nets above the leaf level, 742 leaf nets, 315.498 um pin access, misses 1 (2.000 um)
     rule_padding_abut: failed as it must
       FAIL  padding          24409 instances of 50 masters, misses 1
     rule_slvt_swap: failed as it must
       FAIL  slvt_share       SLVT 25585 of 85281 cells (30.00%), limit 28%

* The view check's self-test (``make check-views-selftest``) ran on R8's
  views: a pin moved by 0.048 um failed lef_pins, and an event input's setup
  arc made 20 ps late failed the SS event_inputs item.

7 Run time
==========

=================  =========  ==================================================
Stage              Time (s)   Note
=================  =========  ==================================================
synthesis to ECO   19,721     run R6, two DRT-1231 restarts in the ECO (about
                              53 minutes of it)
clock stage        2,443      R8b: routings 834, 725 and 22 s; the rest is four
                              processes each loading the database, holding
                              86,000 nets as special wiring and saving
final              126        R8b
sign-off command   1,905      R8b (its last check ended at 1,901 s)
own scripts        1,090      R8b, one after the other (make's 5,564 s less
                              the stages and the command)
=================  =========  ==================================================

The clock stage takes 41 minutes against R7's 16, so ``make signoff`` from
a clean checkout takes about 7 h 01 min (6 h 12 min to GDS), further past the six hours aimed
at. Each process spends about three and a half minutes outside the router,
mostly writing 86,000 nets' wires as special wiring in Tcl, and the first
two passes of each routing go over the whole die though they route few
nets.

Where the time goes, and what would cut it, by this reading of the stage
times (none of it was tried): the ECO's two DRT-1231 restarts (53 min)
would go if the ECO destroyed the wires of the nets without access points
before its first routing rather than after a stop; the clock stage's four
processes each spend about three and a half minutes writing and removing
special wiring, which a first step that saved the held database once could
share; and the project's scripts (18 min) wait for the sign-off command
(32 min) although neither reads the other's output, so running them side by
side would save up to 18 minutes. The router's own time (main routing
1 h 34 min, the ECO's two full passes about 30 min, the clock stage 26 min)
is the largest part that none of these touch.

8 Release run
=============

After R8c's record was committed (d9ad9ec), the clean clone was brought to
that commit and the sign-off command ran once more on the same final
layout, with ``--release`` and its own output folder (``signoff run
signoff/sched.toml -j 12 --release --out build/signoff/release``), in
2,222 s:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  routing      5 of 5 items passed, 2014 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release true. This is release 1.0.

