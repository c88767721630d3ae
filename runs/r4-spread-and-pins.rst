==================================================
Run R4: clock port, spread placement, denser grid
==================================================

1 Setup
=======

Run R4 rebuilt every stage from the floorplan onward at commit 5d0d6a9 (RTL
13158b5, synthesis kept), with ``make cts THREADS=8`` and
``make route_repair THREADS=8``. It carries the changes that runs R3 and C3
called for:

- the clk port alone in the gap between two north pins nearest the middle
  of the core (x = 106.524 um), in place of the north-west corner;
- the clk_cfg port on M6 (y = 74.512 um on the west edge) in place of M4, so
  that its landing wires lie on the clock layers;
- M8 straps every 5.38 um in place of 10.75 um, which doubles the one-cut
  M5 to M8 via stacks;
- a soft partial blockage over the crowded area north-west of the macro
  array (55.81 to 125.81 um in x, 77.17 to 139.86 um in y) that lets global
  placement fill 65% of its sites, removed after global placement;
- a buffer on every port that shared its net with logic;
- slew, capacitance and setup margins (15%, 10%, 20 ps) in the repair on the
  global routes, and six router passes in place of three.

Timing is func mode at SS unless named.

2 Placement
===========

Global placement took 49 minutes (2,964 s). The cell area per 20 um tile of
the global placement, against run R3 after its repair stage (its global
placement database was not kept), with x to the right and y upward:

.. code-block:: text

   R4, global placement (cell area in % of each 20 um tile)
    y\\x    0    20    40    60    80   100   120   140   160   180   200
   120    41    48    44    31    29    30    43    49    49    47    27
   100    45    51    47    32    31    31    45    50    51    50    28
    80    46    50    46    31    31    25    37    30    29    41    16
    60    42    47    46    45    45    21    26     4     1    32     0

   R3, after the repair stage
   120    22    48    51    48    47    48    50    52    44    22    14
   100    37    54    52    50    49    49    51    52    52    51    28
    80    46    52    51    49    49    39    42    31    29    45    16
    60    46    47    46    48    47    23    27     5     1    33     0

The blocked area holds about 30% against about 48% before; the cells went
to its edges and to the north-east. A non-timing-driven trial with a 30%
blockage had left about 14% there and cost 13% of wire length, so 65% was
taken. After detailed placement and repair the worst slack was -8.9 ps
(TNS -421 ps), against -16.8 ps in run P2.

.. figure:: img/placed-r4.png
   :width: 100%

   Run R4 after the repair on the global routes (cells, M5 straps and pins;
   no detailed wires yet). The lighter area north-west of the macro array is
   the one under the partial blockage.

3 Clock tree
============

The clock stage (301 s) kept its script. The project's clock report on the
tree database, with estimated wires:

.. code-block:: text

   corner arrival   pins     min_ps     max_ps    mean_ps    skew_ps
   ss     late     8166      277.4      338.9      304.0       61.5
   ss     early    8166      238.9      291.1      262.2       52.3
   ff     late     8166      177.3      238.0      197.9       60.7

Against run C2 (358.9 ps, skew 36.4 ps) the latest arrival is 20 ps
earlier, but the spread is wider: the free registers arrive at 288.5 to
320.0 ps and the latest gated branch at 338.9 ps, because the branch balance
adds delay to early gated branches only. Both bounds hold.

4 Repair after the tree
=======================

The repair stage (2,065 s) built the scan enable tree (370, 23, 4 and 1
buffers) and put 269 port buffers on the ports whose nets also fed logic:
most inputs, which are registered at their pins, and 69 outputs, among them
three scan_out bits and 66 work_data bits.

======================  ============  ============  ============
Figure (ps)             Before        After setup   After hold
======================  ============  ============  ============
Setup worst at SS       -61.6         +0.3          0.0
Setup TNS at SS         -29,844       0             0
Hold worst at SS        -51.3         -51.3         +12.3
Hold worst at FF        -58.4         -58.4         +4.6
======================  ============  ============  ============

5 Power grid
============

The sign-off command's drop analysis needs routed nets for its power figure,
so the new grid was judged by the drop script that signoff wrote for run R3,
run on the repaired database of this run with the instance powers of run R3
matched by instance name (the SRAMs at 5.42 mW each, as signoff takes
them). 13,410 of the 87,362 instances of this run, mostly repair buffers
with new names, found no power there; the logic took 9.8 of the 53.2 mW in
run R3, so the logic's share is low by up to about 2 mW, while the macros,
at whose pins the worst drop lies, carry their full power. This is an
experiment, not the sign-off figure:

=====  ===================  ===================
Rail   R3 grid (signoff)    R4 grid (same powers)
=====  ===================  ===================
VDD    3.06%                1.66%
VSS    3.00%                1.64%
=====  ===================  ===================

In run R3 the M5 to M8 stacks beside the SRAMs each carried about 0.66 mA,
and at 28 ohm a stack that is 18 mV of the 21 mV worst drop.

6 Global routing
================

Global routing (same derates as run R3) ended with no overflow, but only after
40 extra iterations of overflow removal, and the stage took 67 minutes
(4,038 s) against 24 in run R3. Demand rose by 7.7%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              668170        375457           56.19%             0 /  0 /  0
   M3              928896        484977           52.21%             0 /  0 /  0
   M4              802362        339539           42.32%             0 /  0 /  0
   M5              846869        178373           21.06%             0 /  0 /  0
   M6              612360        246158           40.20%             0 /  0 /  0
   M7              519537         43524            8.38%             0 /  0 /  0
   Total          4378194       1668028           38.10%             0 /  0 /  0

A wire-demand estimate from net bounding boxes (half-perimeter of each net
spread evenly over the 20 um tiles that its box covers, in um of wire per
um2, x100) shows where the wire went. The peak tile fell by 9% (5,881 to
5,346), the blocked area by 6 to 10%, but most other tiles rose: the west
column by 30 to 80% (the input port buffers at the edge), the south row
(scan ports) and the area north of the macros towards the east pins by 15
to 55%, where cells pushed out of the blocked area went:

.. code-block:: text

   R3 (repaired database)
    y\x    0    20    40    60    80   100   120   140   160   180   200
   120  1070  2597  3629  4715  5437  5401  4025  3016  1708   628   310
   100  1667  3191  4089  5122  5881  5509  4323  3401  2521  1616   573
    80  2202  3554  4436  5654  5682  4736  4345  2969  2266  1994   515
    60  2251  3397  3961  4638  4277  2976  3086  1581  1153  1887   141
    40  1827  2697  3208  4008  3328  2090  2243  1289  1041  2168   103
    20  1367  1699  2261  2708  2105  1171  1513  1143   978  1891    63
     0   424   722  1107  1215  1171   558   532   461   370   584     0

   R4 (repaired database)
   120  1927  3183  4151  4396  5114  5322  4751  3660  2681  1678   559
   100  2341  3593  4422  4803  5346  5324  5082  4086  2909  2180   729
    80  2593  3713  4518  5296  4994  4188  4359  3319  2340  2484   560
    60  2642  3420  3651  4086  3876  2719  3194  1858  1295  2103   167
    40  2046  2897  3618  4208  3943  2411  2684  1745  1314  2239   141
    20  1718  2257  2439  2938  2307  1472  1760  1096   951  1854    79
     0  1056  1305  1384  1482  1311   772  1022   769   660  1309    25

Timing on the global routes before their repair:

======================  ============  ============
Figure (ps)             R3            R4
======================  ============  ============
Setup worst at SS       -12.8         -10.6
Setup TNS at SS         -111.3        -279.1
Hold worst at SS        +0.2          +6.1
Hold worst at FF        -6.0          -10.0
======================  ============  ============

7 Repair on the global routes
=============================

The repair on the routes (1,071 s) now keeps margins: 15% on slew and 10% on
capacitance in repair_design (172 buffers in 102 nets, 9 cells resized), and
20 ps in setup repair (742 endpoints under the margin; 630 cells resized, 527
of them to a faster threshold flavour, 94 buffers, 2 clones, 49 pin swaps).

======================  ============  ==========  ==========  ==========
Figure (ps)             Global route  Design      Setup       Hold
                                      rules       repair      repair
======================  ============  ==========  ==========  ==========
Setup worst at SS       -10.6         -10.6       +22.0       +22.0
Setup TNS at SS         -279.1        -250.0      0.0         0.0
Hold worst at SS        +6.1          +6.1        +6.1        +18.0
Hold worst at FF        -10.0         -10.0       -10.0       +5.0
Hold TNS at FF          -94.0         -103.1      -103.1      0.0
======================  ============  ==========  ==========  ==========

Setup now stands 22 ps above the limit on global-route parasitics, against
+7.2 ps in run R3, which lost 60 ps between this point and sign-off.

8 Detailed routing
==================

``make route THREADS=12`` started at 01:16 with the cap of six passes. It was
stopped by hand after its second pass (91 minutes in), because the remaining
passes and the sign-off run would not have ended within the working session;
no routed database was written.

=====  ============  =========  ==================
Pass   Violations    Time       Run R3, same pass
=====  ============  =========  ==================
0      60,094        38 min     64,596 (39 min)
1      25,088        53 min     34,493 (52 min)
=====  ============  =========  ==================

Peak memory was 33.0 GB. After the first pass, 18,465 of the violations were
M2 end-of-line keep-out; after the second pass, by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    527      0    306      0     85      0     55      0
   EOL                  0   1674      0    513      0    495      0     60      0     43      0      1
   Metal Spacing       79    668      0   1991      0    835      0     73      0    833      0     28
   Recheck              1    183      0    134      0     20      0      2      0      2      0      0
   Short                0   2440    148    903     18   1396      9     83      3    195      3      4
   eolKeepOut           0   6384      0   1684      0   2700      0    294      0    213      0      3

The markers of the second pass (23,810 in the report) by 20 um tile, against
the same pass of run R3 (28,572):

.. code-block:: text

   R4, after pass 1
    y\x    0    20    40    60    80   100   120   140   160   180   200
   120    45   158   414   567  1356  1998  1528   281    80    28    10
   100    54   205   471   606   952  1637  1953   640    91    47    11
    80    70   125   711   983   850  1653   893   686   118    85     6
    60    81   155   292   318   247   108   117     6     1    26     0
    40    65   215   239   884   342   207   119    13     9    46     0
    20    67    81    71   191   113    53    45     8     6    35     0
     0    44    58    58    48    62    17    18     3     3    27     0

   R3, after pass 1
   120    37   112   287  1362  2658  2885   708   156    36    12    14
   100    38   119   401  1546  2252  2379   565   166    71    34     3
    80    81   105   498  2603  2956  2540   448   171    88    56     9
    60    97   119   257   490   440    92    42     1     3    21     0
    40    65    70   103   335   136   136    64    10    11    82     0
    20    42    41    70   118    61    19    19     0     6    48     0
     0     5    40    27    24    47    24    10     0     0     1     0

9 What the run decided
======================

- The partial blockage took 27% of the violations off the second pass, and
  the blocked tiles fell by 30 to 60%, but the crowding moved east with the
  cells: the worst tiles now lie at x = 100 to 140 um, y = 80 to 140 um,
  over the mouth of the first macro channel and the blockage's east edge.
  The cause is the wiring through that corner (the macro channel, the east
  ports and the event ports), not cell density, and M2 end-of-line keep-out
  leads everywhere. The next run should give global routing less M2 there
  (a higher M2 derate in that region, or across the core with the overflow
  that then shows read and removed) rather than spread cells further.
- The denser M8 grid is expected to clear the IR miss (1.66% in the trial).
- The repair on the routes now leaves 22 ps of setup margin; whether that
  covers the step to extracted parasitics can only be judged on a routed
  layout, and the ECO stage is the means for what remains.
