==============================================
Run R1: global routing of the C2 database
==============================================

1 Setup
=======

Global routing ran on the repaired database of run C2 (RTL 13158b5), first
as the stage (``make route_global THREADS=8``) and then in trials that
loaded the same database in sessions of their own with four threads each.
Timing is func mode at SS and FF with parasitics estimated from the global
routes.

2 Overflow
==========

With the earlier derates (M2 0.50, M3 0.40, M4 to M7 0.25) the router was
still in its extra iterations after 17 of them and about 30 minutes, and it
was stopped. Three trials of five extra iterations each located the overflow.

=====  ==========================================  ==============  ===========
Trial  Derates M2 / M3 / M4-M7                     Overflow        Usage
=====  ==========================================  ==============  ===========
G2     0.30 / 0.25 / 0.10                          431             39.5%
G3     0.15 / 0.15 / 0.05                          153             35.7%
=====  ==========================================  ==============  ===========

In both, every overflowing cell lay between x = 110 and 125 um and y = 30
and 90 um, over the west macro column. The SRAM obstructs M1 to M4, so each
wire from the logic to the pins in the first macro channel crosses the
macro on M6, the only horizontal layer above it, and M4 and M6 overflowed
there. M7 carried 2 to 5% of its capacity. The reserved tracks are already
out of the M6 and M7 grids, so the stage now leaves M6 at its full capacity
and derates M2 by 0.20, M3 by 0.15 and the rest by 0.05. It then ended with
no overflow (usage 35.7%) in 19 minutes.

3 Timing on the routes
======================

On that route the setup slack fell to -398.6 ps (TNS -262 ns), against
+7.3 ps on placement estimates. The worst path started at a register whose
clock pin saw a slew of 227 ps and a latency of 409 ps, and two of its nets
had over 100 ps of wire delay each. The router had put the long nets and
the clock leaf nets on M2 to M4.

===============================================  ========  ==========  =========  =========
Trial                                            WNS (ps)  TNS (ps)    Hold SS    Hold FF
===============================================  ========  ==========  =========  =========
Stage route                                      -398.6    -261,958    -64.1      -85.7
E2: that route, repair_design, incremental       -257.2    -163,308    -64.1      -85.7
E2: then 25 minutes of setup repair              -75.6     (stopped)   --         --
E1: route with resistance-aware layers           -17.7     -145        +0.2       -5.9
===============================================  ========  ==========  =========  =========

Resistance-aware layer assignment removed most of the loss, so the stage
routes with it, and the timing repair on the routes (``route_repair.tcl``)
follows with incremental rerouting, as after the tree.

4 Repair on the routes
======================

The stages were then rebuilt through make at commit 275d7f8 (``make
route_repair THREADS=8``; the tree and repair stages were kept, their inputs
unchanged). Global routing with resistance-aware layers ended with no
overflow (usage 35.2%, M7 at 9.2%) in 28 minutes. The repair on the routes
took 14 minutes and wrote ``route_repair_slack.txt``:

======================  ============  ==========  ==========  ==========
Figure (ps)             Global route  Design      Setup       Hold
                                      rules       repair      repair
======================  ============  ==========  ==========  ==========
Setup WNS at SS         -17.7         -17.7       0.0         0.0
Setup TNS at SS         -144.6        -143.5      0.0         0.0
Setup worst at SS       -17.7         -17.7       +7.0        +7.0
Hold worst at SS        +0.2          +0.2        +0.2        +13.4
Hold worst at FF        -5.9          -6.3        -6.3        +5.0
Hold TNS at FF          -79.9         -84.5       -84.5       0
======================  ============  ==========  ==========  ==========

Design-rule repair buffered 87 nets for slew (143 buffers), setup repair
inserted 20 buffers and removed 4, and hold repair inserted 173 buffers.

The clock report (``scripts/clock_report.tcl`` with ``CLOCK_STAGE=7_repair``,
wires estimated from placement, every register and macro clock pin) read:

======  =======  ======  ========  ========  =========  =========
Corner  Arrival  Pins    Min (ps)  Max (ps)  Mean (ps)  Skew (ps)
======  =======  ======  ========  ========  =========  =========
SS      late     8,166   322.5     358.9     338.7      36.4
SS      early    8,166   278.1     310.8     293.2      32.7
FF      late     8,166   209.1     248.3     226.6      39.2
FF      early    8,166   181.7     217.0     197.4      35.3
======  =======  ======  ========  ========  =========  =========

.. code-block:: text

   PASS  clock_pins       8158 registers and 8 macros read
   FAIL  insertion        358.9 ps at ss, bound 350.0 ps
   PASS  skew             36.4 ps at ss, bound 80.0 ps

The rule reports on the same database (no wires yet) gave padding PASS
(23,662 instances of 50 masters, no misses) and SLVT 1,533 of 86,031 cells
(1.78%). Their wire figures fail there, as they must without routes.

5 Not run
=========

Detailed routing did not start on the first route, whose timing was far from
met. The clock report on extracted parasitics waits for the routed design. The
incremental reroutes after each repair allow congestion and print no
overflow, so the overflow after the repair is not known; detailed routing
shows what is left.
Congestion pictures were not drawn, since the GUI needs a display; the
overflow places come from the router's congestion report.
