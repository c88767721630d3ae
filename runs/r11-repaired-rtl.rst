======================================================================
Run R11: release 2.0 laid out from the repaired RTL
======================================================================

1 Setup
=======

Run R11 is ``make final THREADS=12`` in the project's checkout, started at
commit 74f89f2 with an empty build folder on a new machine (15 cores,
47 GB), so every stage ran from the sources. The RTL is release 1.0's with
ECO 1's ISSUED register taken in and four repairs: the arbiter's reload
pointer, the register port's acknowledge after a core reset, the ready bits
at a ``CTX_LIMIT`` write, and the admission count after a stall. The shift
constraints time ``scan_en`` as an input of both clocks (budget 5,000 ps,
minimum 0) in place of case analysis. The flow differs from release 1.0's
in three places: each repair stage mends hold from ``scan_en`` in its func
session with the case lifted (``sched_scan_enable_hold`` in
``flow/lib.tcl``), the routed repair asks 10 ps of hold in place of 5, and
the clock stage's list of crowded pins leaves out one pin of run R7's tree
that this tree does not have (commit 40a8049, read when the stage starts).

Beside the run, the bench, its bad copies and the mutant draw ran at two to
three jobs, and one rehearsal of ``.ci/run`` at eight threads.

2 Figures by stage
==================

The table below compares R11 with run R10, which rebuilt release 1.0 with
the same stages (R10's figures up to the global routes are those of run
R6, whose databases R8 and R10 equal). Timing is func mode at SS with
estimated parasitics.

=====================  ================  ================  ==========  ==========
Stage                  R11               R10 / R6          R11 (s)     R10 (s)
=====================  ================  ================  ==========  ==========
Synthesis              82,230 cells      82,972 cells      986         806
Floorplan              --                --                23          18
Power grid             --                --                112         93
Global placement       --                --                494         433
Placement              WNS -4.6 ps,      --                226         237
                       TNS -39.9 ps
Clock tree             --                --                314         296
Repair                 setup +0.3 ps,    --                824         625
                       hold +13.2 SS,
                       +5.0 FF
Global routing         -16.3 ps, hold    -24.5 ps          662         570
                       -4.1 ps FF,
                       overflow 0
Repair on the routes   +40.1 ps, hold    +41.1 ps          871         750
                       +13.1 SS, +5.0 FF
=====================  ================  ================  ==========  ==========

Hold from ``scan_en`` needed no buffer in either repair. Its worst slack
was +282.7 ps at SS and +184.2 ps at FF after the clock tree, and +214.4
and +125.3 ps on the global routes. The input delay counts from the mean
clock arrival at the registers, so the tree of ``scan_en`` only has to
outlast the skew and the library hold time.

Detailed routing ended at zero violations after eight passes in 7,739 s
(R10: five passes, 5,006 s, with the machine to itself). The counts after
each pass are below.

=====  ======  ======  ======  ====  ===  ===  ===  ===
Run    1       2       3       4     5    6    7    8
=====  ======  ======  ======  ====  ===  ===  ===  ===
R11    33,825  6,521   5,254   138   9    5    5    0
R10    34,586  6,855   5,639   187   0    --   --   --
=====  ======  ======  ======  ====  ===  ===  ===  ===

R11's time includes the rehearsal of ``.ci/run`` (eight threads, 3,263 s)
and the bench and mutant runs that shared the machine in its first hour.

On the extracted parasitics of the routed layout, before the ECO stage's
repair, setup held +23.6 ps at SS and hold +8.4 ps at SS and -3.9 ps at FF
(TNS -15.2 ps), with two slew or capacitance misses (R6, the same stage of
release 1.0: setup +25.2 ps, hold +4.3 and -4.6 ps). The repair inserted 7
buffers for slew and capacitance and 676 hold buffers against its 10 ps
margin. Hold from ``scan_en`` read +198.3 ps at SS and +116.4 ps at FF and
again needed no buffer.

The ECO stage's routing of the touched nets stopped after two passes (1,325
and 464 violations) on DRT-1231 at one pin, which has no access point::

   [ERROR DRT-1231] Pin u_context.g_context\[46\].large_q\[10\]$_DFFE_PP_/D does not have access point
   eco: routing again in a new process (1 of 2), pins freed: u_context.g_context\[46\].large_q\[10\]$_DFFE_PP_/D

The stage then routed again from its saved placement with that pin's net
freed, as it did twice in runs R6 and R10.

Two of the project's scripts ran beside the run: the four-state reset
simulation of the RTL (``make fourstate``, no unknown in 3,433 ``clk``
samples) and the scan shift of R11's placed netlist (``make scan-shift``,
every bit of all 16 chains out as shifted in). The clock report on the
clock tree database read an insertion delay of 306.5 ps and a skew of
52.9 ps at SS (bounds 350 and 80 ps).

3 ECO, clock, fix and final stages
==================================

The ECO stage's restart 1 of 2 was cut off with its session. In the next,
the same restart was run by hand (``flow/sched/eco_route.tcl`` with
``ECO_ROUTE_ONLY=1`` and the pin freed, its output added to the stage's
log), and the stage's stamp was then written by the run_stage rule. Its
passes: 1,168, 1,335, 464, ... 5, 0. On its extracted wires setup read
+24.0 ps, hold +19.7 ps at SS and +6.9 ps at FF, and one two-pin net (an
AOI21x1 driving an AND5x1 input) stood over its limits: 24.05 fF against
23.04 and 327.65 ps against 320.

The clock stage's first attempt stood at 39 violations from its fifth pass
and was stopped: 38 lay within 0.6 um of clock cell pins that run R7's list
did not name, one between a held leaf net's wire on M6 and a VDD strap.
Commit 9d51b2b adds the 14 pins, counts only violations that involve a net
routed in the step and stops the router after 20 passes. The second
attempt routed 50 nets (0 violations in 1,068 s), then 541 freed nets (0 in
1,565 s) and one net in a second round (0 in 36 s), with no held wire
changed and no clock wire on M1 to M4 outside the pin access bound
(3,425 s).

The new fix stage (same commit) buffered the one net at its driver and
inserted 58 hold buffers against a 10 ps margin; its routing stopped once
on DRT-1231 (SI of ``u_context.tail[339]``) and ended at 0 violations in
its second process (7,260 s). On its extracted wires:

======================  ======  ========  ======
Figure                  before  repaired  routed
======================  ======  ========  ======
Setup at SS (ps)        +20.3   +20.3     +20.6
Hold at SS (ps)         +18.9   +18.9     +19.5
Hold at FF (ps)         +7.3    +10.0     +7.2
Slew or cap misses      2       1         0
======================  ======  ========  ======

The repaired column reads the old net's parasitics on the driver side of
the new buffer. The final stage took 183 s.

4 First sign-off and the second clock stage
===========================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` kept every stage and ran
the sign-off command on that final layout: SIGNOFF PASS, 28 checks, with
setup +20.6 ps at SS and hold +19.5, +12.9 and +7.2 ps at SS, TT and FF,
the flow's own figures to 0.1 ps. Every project script passed except the
rule reports: ``clock_layers`` found 30 clock nets above the leaf level
with 75 shapes (53.8 um) on M1 to M4 outside the pin access bound, among
them ``clk`` beside its root buffer and ``clk_cfg`` beside its first
buffer, each a segment of 1 to 3 um between two clock cells. The same
report on the clock stage's database (``RULE_DB=build/sched/8_clock.odb``)
found none, so the fix stage's routing of its 123 nets had moved them: the
detailed router rips up and reroutes neighbouring wires to clear its
violations, clock wires included.

Commit f2ced5e adds a second clock stage (``make reclock``,
``flow/sched/reclock.sh``), which runs the clock stage's scripts unchanged
on the fix stage's database in a build folder of its own; the final stage
reads its result. On R11 it routed the 30 nets with every other net held
and 245 neighbours at 9 crowded pins freed (0 violations in 963 s), then
the freed nets (0 in 1,157 s), then one net again in a second round (0 in
38 s), with no held wire changed and no clock net left off M5 to M7
(2,867 s for the stage). The sign-off run with ``--record`` then ran again
on the new final layout (section 5). The first run's ``runs/signoff.csv``
rows were not committed.

5 Sign-off
==========

On the final layout after the second clock stage, ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` (commit f2ced5e, every stage kept)
gave SIGNOFF PASS, 28 checks, with frozen, antenna, rebuilt, levels,
faults and record not applicable, in 2,997 s, and every project script
passed: scan shift of the final netlist (16 chains, every bit out as
shifted in), the four-state reset simulation, the clock report, the rule
reports (clock_layers 0 misses, reserved tracks 0, padding 0, SLVT 1.85%),
the floorplan check, and the views with their check. The figures before
and after the repairs are listed below: release 1.0 from run R8's sign-off,
release 1.1 from run E3's, release 2.0 from this run.

==============================  ===============  ===============  ===============
Figure                          Release 1.0      Release 1.1      Release 2.0
==============================  ===============  ===============  ===============
Setup at SS, func               +26.7 ps         +2.2 ps          +21.9 ps
Hold at SS (func, shift)        +6.6 ps          +17.5 ps         +19.7 ps
Hold at TT (func, shift)        +7.0 ps          +13.0 ps         +13.2 ps
Hold at FF (func, shift)        +1.7 ps          +7.2 ps          +7.2 ps
``scan_en`` hold, SS / FF       not timed        not timed        +201.0 / +116.3 ps
``scan_en`` setup at SS         not timed        not timed        +4,295.1 ps
Insertion, skew at SS           322.5, 60.1 ps   324.8, 62.6 ps   288.5, 46.0 ps
Insertion, skew at FF           221.5, 57.1 ps   223.9, 59.6 ps   189.2, 32.9 ps
Port skew of clk at SS          30.9 ps          33.1 ps          14.5 ps
Clock slew at TT                54.1 ps          54.1 ps          51.0 ps
Static IR drop, VDD / VSS       1.66 / 1.64%     1.66 / 1.64%     1.66 / 1.64%
Power                           53.8 mW          54.1 mW          53.8 mW
Cells on the layout             85,281           85,983           85,806
DRC stock markers (not judged)  25,282           25,834           26,808
==============================  ===============  ===============  ===============

Insertion and skew are the project's clock report on the extracted final
layout (late arrivals at the register and macro clock pins); port skew and
clock slew are the sign-off command's. The mean late arrival at the
registers is 265.6 ps at SS and 171.6 ps at FF in the clock report, and
the sign-off command's mean arrival at the port registers of clk is
246.8 ps at SS and 160.2 ps at FF.

The end of ``make signoff`` (its summary, ``build/sched/reports/signoff_summary.txt``):

.. code-block:: text

   signoff         SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift      PASS
   fourstate       PASS
   clock-report    PASS
   rule-reports    PASS
   check-floorplan PASS
   handoff         PASS

and the rule report and clock report lines:

.. code-block:: text

   PASS  clock_layers     251 nets above the leaf level, 743 leaf nets, 306.435 um pin access, misses 0 (0.000 um)
   PASS  slvt_share       SLVT 1585 of 85806 cells (1.85%), limit 28%
   PASS  insertion        288.5 ps at ss, bound 350.0 ps
   PASS  skew             46.0 ps at ss, bound 80.0 ps

The layout picture is ``runs/img/final-r11.png`` (``make final-image``).

The worst paths of release 2.0:

.. code-block:: text

   setup/func/SS  +21.9 ps   u_arbiter.candidate[100] -> u_context.g_context[1].occupancy_q[1]/D
   hold  SS, TT   +19.7, +13.2 ps  u_intake.spare_data[12] -> u_context.tail[98]/SI
   hold  FF       +7.2 ps    u_context.spent[559] -> u_context.g_context[81].large_q[14]/SI
   scan_en hold   +201.0 ps at SS, +116.3 ps at FF, at u_context.group_spent[103]/SE

The worst setup path is the grant loop, from the arbiter's candidate
register back to a context's occupancy register, which repair 3 reaches:
+21.9 ps against release 1.0's +26.7 ps on the same loop. Release 1.1's
+2.2 ps on ISSUED's increment chain reads +130.5 ps here (``issued_pending``
to ``issued[31]``); the likely reason, not examined further, is that the incrementer was
synthesized and placed with the rest of the RTL, where ECO 1 copied its
cone into a fixed placement. The first sign-off run, on the
layout before the second clock stage, read setup +20.6 ps and the same
hold; the second clock stage moved setup by +1.3 ps and hold by no more
than 0.3 ps.

The release run, ``signoff run signoff/sched.toml -j 12 --release --out
build/signoff/release2`` at commit ea518f8 (which records the figures) on
the same final layout, gave SIGNOFF PASS with 29 checks, the record check
among them (19 of 19 figures), in 3,461 s.

6 Not run or open
=================

The ECO stage's routing restart after DRT-1231 was finished by hand with
the stage's own script after the session that ran it ended (section 3),
and the second clock stage was added after the first sign-off run, so
``make signoff`` has not yet run R11's flow from an empty build folder in
one go. The hold goal of 6 ps holds with 1.2 ps to spare at FF on a scan
hop.


