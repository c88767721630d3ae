=====================================
Run E1: ECO stage trial on run R3
=====================================

1 Setup
=======

The ECO stage (``flow/sched/eco.tcl``, target ``eco``, commit 5d0d6a9) was
tried on a copy of the routed database of run R3 at four threads, with
``ECO_SKIP_ROUTE=1`` so that it stopped before detailed routing. The
router's part of the stage has not run yet. It took 15 minutes.

2 Extraction
============

The stage extracts the routed wires with the platform's extraction rules, as
the final stage does, and reads the result at both corners. Its figures
before any change match the sign-off run of R3:

=============================  ==================  ==================
Figure                         Stage, extracted    signoff, run R3
=============================  ==================  ==================
Setup worst at SS (func)       -53.2 ps            -53.2 ps
Setup TNS at SS                -2,656.8 ps         -2.66 ns
Hold worst at SS               +14.8 ps            +14.8 ps
Hold worst at FF               -0.06 ps            +2.4 ps
Slew and capacitance misses    192                 191 slew + 1 capacitance
=============================  ==================  ==================

The hold figure at FF differs by 2.5 ps; signoff's own extraction and corner
handling were not examined further.

3 Repair
========

repair_design (5% slew and capacitance margin) buffered 88 nets with 67
buffers and resized 10 cells. repair_timing for setup (5 ps margin, common
path credit off) found 766 endpoints under the margin and ended at +5.0 ps by
the resizer's own estimate for the changed nets (256 cells resized, 190 of
them to a faster threshold flavour, 31 pin swaps, 3 clones), and hold repair
added 3 buffers. The new and resized cells were legalized with every other
cell locked (wire length +0.004%). 294 cells changed, and 702 nets on them
are to be routed again, 629 of which had wires that were removed.

The figures after the repair are the resizer's estimate; they are judged
only after the touched nets are routed and the layout is extracted again,
which this trial did not do.
