======================================================================
Run E3: ECO 1 on release 1.0's layout (ISSUED and hold margin)
======================================================================

1 Setup
=======

Run E3 is ECO 1 ("Send scheduler: specification", section 14) on the final
database of release 1.0 (run R8), in the steps of ``make eco1`` at 12
threads. The ECO's sources are release 1.0's with ``eco/eco1/rtl.patch``
and ``eco/eco1/bench.patch`` applied. The steps ran while run R9 (release
1.0 rebuilt) and a CI rehearsal shared the machine, so their times are
longer than a run alone would give.

2 Steps and figures
===================

The steps, their times and their main figures are listed below. Timing in
the hold and routed-repair rows is the step's own, at SS and FF in func mode
with 5% OCV and the sign-off uncertainties.

=================  ==========  ==================================================================
Step               Time (s)    Figures
=================  ==========  ==================================================================
Synthesis          744         83,544 cells and 8,674 flops (release 1.0: 82,972 and 8,641)
Patch              67          65 changed registers (33 added, 32 kept with a new D cone), 421
                               cone cells and 247 leaf signals copied, 183 dead cells removed,
                               454 cells added, 702 nets to route, no released cell moved
Hold               634         1 slew repair (2 buffers), 1 setup endpoint (2 buffers, 2 cells
                               in SLVT), 406 endpoints under 9 ps repaired with 411 buffers;
                               hold worst +10.5 ps SS, +9.0 ps FF; 1,497 nets to route
Routing            3,296       router violations 2,136, 693, 632, 26, then 0 (47 min 56 s at
                               12 threads, peak 32 GB); on its own extraction setup -20.4 ps
                               SS (2 endpoints), hold +6.2 ps SS, +6.5 ps FF
Routed repair      see 3       2 patch cells in SLVT (setup +21.1 ps), 15 endpoints under 8 ps
                               repaired with 16 buffers (hold +8.2 ps FF)
=================  ==========  ==================================================================

The added registers are ``u_regs.issued[31:0]`` and ``u_regs.issued_pending``,
clocked from five leaf nets of the register tree (8, 8, 8, 6 and 3 added
sinks) and stitched into scan chain 1 between
``u_regs.class_weight[4]`` and ``u_regs.rdv_threshold[1]``, which takes the
chain from 570 to 603 flops. The removed cells are release 1.0's read mux of
``acknowledge_rdata`` and the reset decode that only it used, 183 cells that
the new cones left without a load. They are the exceptions of the frozen
check (``signoff/sched_eco1_frozen.toml``, written by
``flow/eco1/frozen.py`` from the patch report).

3 Causes and fixes
==================

**Carry chain from work_ready.** The first patch counted the transfer
directly. Synthesis with release 1.0's script put the count's enable at the
head of a 17-level OR chain, and the first placement read -302.1 ps at SS
from ``work_ready`` (530 ps input delay) to ``u_regs.issued[30]``:

.. code-block:: text

   815.0   work_ready (in)
   846.2   port_buffer_27517644/Y (BUFx4_ASAP7_75t_L)
   ...     eco1_cell_77 .. eco1_cell_92 (OR4x1, OR3x1, OR2x2, 17 levels)
   1668.8  u_regs.issued[30]$_SDFFE_PP0P_/D
   -302.1  slack (VIOLATED)

The transfer is now registered in ``issued_pending`` and counted at the next
edge, and the interface document states the edges of a read and a clear.

**Reconnected released nets.** The hold step reads release 1.0's SPEF for
every released net. A released net that the patch gave a new load, such as
the ``work_ready`` port buffer's output, which now also reaches the pending
register's gate 200 um away, keeps its old parasitics there, so that step
saw neither the wire nor its delay. After routing, the increment chain from
the pending register missed setup by 20.4 ps at SS and hold stood at +6.2
ps. The routing step now extracts the routed layout in a process of its own
and repairs on that extraction (``flow/eco1/fix.tcl``): two gates of the
chain went to SLVT, and 16 hold buffers were added at the 15 endpoints under
8 ps.

**Pin access.** The routed repair's first routing stopped after 11 minutes
with ``[ERROR DRT-1231] Pin u_context.g_context\[109\].limit_q\[2\]$_SDFFE_PN0P_/SE
does not have access point``, on a cell that the repair had not touched, as
in runs R5 and R6. The step now frees that cell's nets and routes again in a
new process (ECO_FREE_PINS), as release 1.0's ECO routing step does. In E3
the second routing was started by hand with the pin freed, from the saved
routed layout (ECO1_FIX_ONLY), which is the path the step takes on its own.

**Names of the added registers.** The first attempt created the added
registers under the netlist's names with plain brackets, while the released
names escape them, and the routing step's extraction then failed to
annotate them (1,000 STA-1650 warnings, ``net u_regs.issued[8]$_SDFFE_PP0P_
not found``). The patch step now creates them in the released form, and the
steps were run again from the patch.

4 Sign-off
==========

After the routed repair, release 1.0's clock stage found 22 clock nets above
the leaf level with wires on M1 to M4 outside the pin access bound, which
the ECO's two routings had moved, and routed them again with 183
neighbouring nets freed at 6 pins: 0 router violations, and 0 such nets
after round 1 (1,788 s). The final stage took 130 s. On that layout
``signoff run signoff/sched_eco1.toml -j 12 --record`` gave SIGNOFF PASS, 29
checks, in 2,496 s, and ``make eco1-scripts`` passed every script. The
figures before and after the ECO are listed below (release 1.0 from run
R8's sign-off).

==============================  ===============  ===============
Figure                          Release 1.0      Release 1.1
==============================  ===============  ===============
Setup at SS, func               +26.7 ps         +2.2 ps
Hold at SS (func, shift)        +6.6 ps          +17.5 ps
Hold at TT (func, shift)        +7.0 ps          +13.0 ps
Hold at FF (func, shift)        +1.7 ps          +7.2 ps
Insertion, skew at SS           322.5, 60.1 ps   324.8, 62.6 ps
Port skew of clk at SS          30.9 ps          33.1 ps
Clock slew at TT                54.1 ps          54.1 ps
Static IR drop, VDD / VSS       1.66 / 1.64%     1.66 / 1.64%
Power                           53.8 mW          54.1 mW
Cells on the layout             85,281           85,983
DRC stock markers (not judged)  25,282           25,834
Cells added, removed            --               885, 183
Nets rerouted                   --               2,263
==============================  ===============  ===============

The worst hold paths are listed below in each release, at FF.

.. code-block:: text

   release 1.0  FF  +1.7 ps   u_store.entry_data[2][45] -> u_store.entry_data[3][61]/SI
   release 1.1  FF  +7.2 ps   desc_data[8] -> u_intake.spare_data[8]/D
   release 1.1  TT  +13.0 ps  u_issue.work_data[17] -> u_context.g_context[60].large_q[2]/SI
   release 1.1  SS  +17.5 ps  scan_in[9] -> u_context.g_context[81].large_q[9]/SI

The worst setup path of release 1.1 is ISSUED's increment chain:

.. code-block:: text

   setup/func/SS  0.002192 ns (at least 0),
     u_regs.issued_pending$_SDFF_PN0_/QN to u_regs.issued[31]$_SDFFE_PP0P_/D
   next: u_reset_sync_core.clear_stage[1] -> u_context.g_gate[3].u_dynamic_gate.u_icg/ENA  +20.8 ps

The first path of release 1.0 beyond the ECO's own lost 5.9 ps, from +26.7
to +20.8 ps: the copied cones read the core reset flop
``u_reset_sync_core.clear_stage[1]``, whose net now has more load. The frozen
check passed with its exceptions (183 removed cells, 33 added registers),
and the ECO's goals passed: hold 7.2 ps (at least 6), 885 cells added (at
most 1,276), 2,263 nets rerouted (at most 2,994).

5 Not run or open
=================

The release run of 1.1, ``signoff run signoff/sched_eco1.toml -j 14
--release`` at commit 126991b on the same layout, gave SIGNOFF PASS with 30
checks, the record check among them (19 of 19 figures), in 1,988 s. The
clean rebuild of
release 1.0 (run R9) was stopped at detailed routing, so ECO 1 started from
run R8's final database and not from a rebuilt one. The check that the
committed frozen exceptions match the patch (the end of ``make eco1``) was
seen to fail once with one name removed from a copy, and it passes on E3.
