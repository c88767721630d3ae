======================================================================
Run R10: release 1.0 rebuilt from a clean checkout
======================================================================

1 Setup
=======

Run R10 is ``make signoff THREADS=12`` in a fresh clone of commit 457e113,
whose RTL, constraints and flow are release 1.0's, with an empty build
folder and an empty home folder, as a new user would run it. No database
was reused. It was the only physical-design run on the 15-core, 47 GB
machine. During its first two hours two light jobs of two threads each ran
beside it (a mutant draw and bench runs of ECO 1's patched copy), and the
load average stood at 4 to 13 throughout. The clone's parent folder held
no lock source.

2 Result
========

``make signoff`` ended with exit 0 after 23,684 s (6 h 35 min). The summary
that it prints reads::

   signoff         SIGNOFF PASS sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan-shift      PASS
   fourstate       PASS
   clock-report    PASS
   rule-reports    PASS
   check-floorplan PASS
   handoff         PASS

Every stage's database is equal, byte for byte (SHA-256), to the one of
run R8 from which release 1.0 was made, and so are the final DEF and
netlist. The SPEF files differ only in their ``*DATE`` line, and the GDS
files only in the dates of their library and structure records (equal
once those are zeroed). ECO 1
therefore starts from the same final database whether that database is
built by this run or taken from R8.

The stage times are listed below, beside those of run R9, which ran beside
ECO 1's runs and was stopped at detailed routing.

=====================  ==========  ==========  ==============================
Stage                  R10 (s)     R9 (s)      Output against run R8's
=====================  ==========  ==========  ==============================
Synthesis              806         889         1_synth.v equal
Floorplan              18          18          2_floorplan.odb equal
Power grid             93          116         3_pdn.odb equal
Global placement       433         578         4_place_global.odb equal
Detailed placement     237         280         5_place.odb equal
Clock tree             296         383         6_cts.odb equal
Repair                 625         806         6_repair.odb equal
Global routing         570         794         7_route_global.odb equal
Repair on the routes   750         1,285       7_repair.odb equal
Detailed routing       5,006       stopped     8_route.odb equal
ECO stage              7,686       --          8_eco.odb equal
Clock stage            3,113       --          8_clock.odb equal
Final                  147         --          9_final.odb, .def, .v equal
Sign-off command       2,488       --          --
Scripts and views      1,416       --          --
Total                  23,684      --          --
=====================  ==========  ==========  ==============================

Detailed routing took five passes, with 34,586, 6,855, 5,639, 187 and 0
violations, as in R8's log. The ECO stage inserted 83 hold buffers and
changed 84 cells, and its routing stopped twice with DRT-1231, on
``u_rdv.state[359]`` (SE) and on ``u_context.ctx_class[188]`` (SI). Each
time the stage freed the pin's net and routed again in a new process, and
the third routing, the last that the stage allows, ended at 0 violations
(566, 388, 387, 2, 0). The clock stage routed the 38 clock nets
(0 violations in 1,169 s), the 262 freed nets at the crowded pins (0 in
896 s) and one net with a jog in a second round (0 in 23 s), and left no
clock wire on M1 to M4 outside the pin access bound.

3 Notes
=======

The sign-off command gives setup +26.7 ps at SS and hold +6.6, +7.0 and
+1.7 ps at SS, TT and FF in both modes, the slacks of R8 to the femtosecond
in ``runs/signoff.csv``, with static IR drop 1.66%, port skew 30.9 ps and
85,281 placed cells as in R8. Its record check found 19 of 19 figures
within 2% of ``runs/signoff.csv``. The project's clock report reads 322.5
ps of insertion delay and 60.1 ps of skew at SS, as in R8. Its lock
check was not applicable, because the clone's parent folder held no lock
source. Its 28 passing checks therefore hold the record check, which R8's
recording run could not judge, and not the lock check, which passed in R8.

The ECO stage's routing stopped on the same two pins as in run R6, and its
two restarts use up the stage's bound of two, so a third stop on another
pin would fail the stage. The stage times follow the machine's load, which
stood at 4 to 13 through the run, and were not measured on an idle
machine.
