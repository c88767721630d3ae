======================================================================
Run R9: release 1.0 rebuilt from a clean checkout, stopped at routing
======================================================================

1 Setup
=======

Run R9 is ``make signoff THREADS=12`` in a fresh clone of commit d16fe66
(release 1.0's RTL, constraints and flow, with the documents of that day),
with an empty build folder and an empty home folder, as a new user would
run it. It ran beside the first steps of ECO 1 (run E3) on the same 15-core
machine, whose patch, hold and routing steps took 4 to 8 threads and up to
29 GB of memory at the same time.

2 Result
========

Every stage from synthesis to the repair on the global routes ran and
produced databases that are equal, byte for byte (SHA-256), to those of run
R8 from which release 1.0 was made. The stage times are listed below. They
are longer than a run alone would give, because the machine carried ECO 1's
runs as well.

=====================  ==========  ======================================
Stage                  Time (s)    Database against run R8's
=====================  ==========  ======================================
Synthesis              889         1_synth.v equal
Floorplan              18          2_floorplan.odb equal
Power grid             116         3_pdn.odb equal
Global placement       578         4_place_global.odb equal
Detailed placement     280         5_place.odb equal
Clock tree             383         6_cts.odb equal
Repair                 806         6_repair.odb equal
Global routing         794         7_route_global.odb equal
Repair on the routes   1,285       7_repair.odb equal
Detailed routing       stopped     --
=====================  ==========  ======================================

Detailed routing was stopped 22 minutes in. Its router peaks at about
31 GB (run R8's log), ECO 1's routing held 26 to 29 GB, and the machine has
47 GB. With both routers running the machine swapped 8 GB and both slowed,
and the rebuild's remaining stages (detailed routing about 1 h alone, the
ECO stage about 75 min, the clock stage about 27 min, then the sign-off
command, the scripts and the views) could not finish within the session
beside ECO 1. The rebuild was stopped so that ECO 1 could finish.

3 Open
======

The stages from detailed routing on, the sign-off command on the rebuilt
layout and the project's scripts were not run in R9. The claim that release
1.0 rebuilds from a clean checkout therefore rests, for those stages, on
run R8, whose stages after the repair on the routes ran from the same
inputs. The full rebuild is to be run alone on the machine, at 12 threads.

Run R10 ran that rebuild to the end, alone on the machine (run record
"Run R10").
