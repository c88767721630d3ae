==============================================
Run R2: first detailed routing
==============================================

1 Setup
=======

Detailed routing ran through ``make route THREADS=8`` at commit 265a188 on
the database repaired on its global routes (run R1, setup +7.0 ps and hold
+5.0 ps at FF on global-route parasitics). The router took its layer range
from the signal and clock settings (M2 to M7, clock trunks M5 to M7) and the
track grid without the reserved M6 and M7 tracks.

2 Results
=========

The first pass of the router (iteration 0) took 58 minutes at 8 threads and
peaked at 28.4 GB. It left 66,370 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    674      0    532      0    188      0    112      0
   EOL                  0   4290      0   1196      0    813      0     98      0     92      0      6
   Metal Spacing      145   1721      0   3365      0   1362      0    302      0    591      0     45
   Recheck             11   4840      0   3250      0   1086      0    396      0    147      0     19
   Short                0   7094    315   2027     49   2213     70    349     23   1025     19     59
   eolKeepOut           0  18822      0   3863      0   4198      0    500      0    438      0     24

The routed wire was 904,954 um (M2 174,825, M3 272,885, M4 198,563, M5
97,111, M6 129,246, M7 32,321) with 1,164,597 vias.

The second pass (iteration 1) reached 10% of the design in 6 minutes, which
puts a whole pass near an hour, and the run was stopped there.

3 Diagnosis
===========

To end global routing without overflow, run R1 had lowered the derate of M2
from 0.50 to 0.20 and of M3 from 0.40 to 0.15, because the overflow sat over
the west macro column. The global router then filled M2 to 51% of its
capacity, and M2 is also where the pins of the padded cells are reached.
More than half of the violations are on M2, 25,916 of them end-of-line
keep-outs and shorts, so the capacity that global routing gained on M2 was not there for the detailed
router. The next pass keeps the higher derates on M2 and M3 and removes the
cause of the overflow instead: the wires into the first macro channel must
not all cross the west column on M6. Either the column faces its pins to the
logic, or the channel gets a route on M4 and M6 around the macro ends, which
the floorplan has to provide.

4 Not run
=========

The router was stopped in its second pass, so no routed database, fill, GDS, SPEF, clock report on extracted
parasitics, rule reports on wires or sign-off run exist for this pass.
