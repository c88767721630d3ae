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

4 Not run
=========

Detailed routing did not start on the first route, whose timing was far from
met. Congestion pictures were not drawn, since the GUI needs a display; the
overflow places come from the router's congestion report.
