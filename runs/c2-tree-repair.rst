==============================================
Run C2: balanced clock tree and repair
==============================================

1 Setup
=======

The clock tree stage and the new repair stage ran on the placed database of
run P2 (RTL 13158b5) through ``make repair THREADS=8`` at flow commit
29891f7. Timing is func mode with both corners loaded and wires estimated
from placement.

2 Results
=========

The table gives the figures that the two stages wrote
(``cts_func_slack.txt``, ``repair_slack.txt``).

======================================  =========  ===========  ============  ===========
Figure (func)                           C1 tree    C2 tree      After setup   After hold
                                                   (balanced)   repair        repair
======================================  =========  ===========  ============  ===========
Setup WNS at SS (ps)                    -74.9      -58.8        0.0           0.0
Setup TNS at SS (ps)                    -27,101    -13,614      0             0
Setup worst slack at SS (ps)            -74.9      -58.8        +7.6          +7.3
Hold worst at SS (ps)                   -74.9      -72.4        -72.4         +9.9
Hold worst at FF (ps)                   -54.9      -56.2        -56.2         +4.9
Hold TNS at FF (ps)                     -12,501    -9,587       -9,585        0
Register arrivals at SS, late (ps)      290-356    322-359      --            --
======================================  =========  ===========  ============  ===========

Setup repair sized 454 cells (349 of them by threshold swap), inserted 83
buffers, cloned 6 and swapped pins on 51. Hold repair inserted 2,134
buffers. The two stages took 28 minutes together, 6 of them for the tree.

3 Diagnosis
===========

The arrivals at the register clock pins were grouped by the clock gate
above them. The free registers arrived between 322.5 and 354.7 ps at SS, and
the 48 gated branches each within about 10 ps of their own mean, but those
means lay between 293 and 350 ps. The builder places the gates as its macro
sinks and balances their branches coarsely, so the spread of the tree came
from the gates. Changing the register clustering (larger clusters, no level
balancing) moved only the free branches and left every gated branch as it
was.

The clock stage now puts delay buffers (BUFx2, SLVT) in front of the clock
pin of each early gate, the number nearest its shortfall against the median
arrival of the free registers (338.0 ps). A first version that gave every
short branch at least one buffer overshot by up to 25 ps; with rounding, 43
buffers brought the register spread from 66 to 37 ps. The latest register
still arrives at 358.9 ps, above the bound of 350 ps, because the free
branches themselves reach 354.7 ps.

Setup repair with propagated clocks took about 10 s a move. A stack sample
showed the time in the recomputation of arrivals and requireds, and with
clock reconvergence pessimism removal switched off a move took well under a
second. Setup is now repaired without it, which judges each path up to the
common-path credit (7 to 14 ps) worse than it is, and hold is repaired with
it on. A trial with both repairs run without the credit also closed, but
with 10,504 hold buffers against 2,134.

4 Not run
=========

The following were not run or not checked:

* The clock report on this tree. The arrivals above come from the stage's
  own branch table, at SS only.
* Extraction. Every figure above rests on wires estimated from placement.
