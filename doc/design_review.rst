==============================
Send scheduler: design review
==============================

1 Review of the plan
====================

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. The findings fall into ordinary
operation (O), limits, errors and mode changes (L) and budgets (B). Each fix
is part of "Send scheduler: specification", and the testbench runs are those
of its section 12. A run entry names the run that covers the finding, and
its result is recorded in runs/. The findings are listed below.

====  ====================================================================  ======  ======================================================  ==========================
ID    Failing case                                                          Sev.    Fix or reason for none                                  Test or run
====  ====================================================================  ======  ======================================================  ==========================
O1    Contexts 0 (class A, weight 1) and 1 (class B, weight 3) share a      high    One level-1 candidate per group and class (64). Level   weights
      group and are always ready. One level-1 candidate per group                   2 chooses the class by budget, then the group by round
      alternates them, so grants go 1:1.                                            robin.
O2    Request A is accepted in cycle k, but a registered work_ready pops    high    work_ready drives the output register load enable and   backpressure
      it only at the end of k+1, so A is presented twice or valid drops             the queue read pointer directly (611 ps).
      every other cycle.
O3    Contexts 0 and 8 share bank 0. With slots counted only once written,  high    A slot counts from allocation, and a grant takes a      bank_pair
      grants stop while writes wait, about 500 sends per 1,000 cycles.              head still in the write buffer from the buffer
                                                                                    (cancelling as in S1).
O4    Context 5 holds 16 descriptors and no credit. Descriptor 17 for it    medium  None in the block, because the link has no release      full_ring
      stalls the link, and descriptors for contexts 20 and 33 wait behind           channel and a drop would lose a send. Software avoids
      it.                                                                           it through the occupancy in CTX_STATE.
O5    Windows of 1,000 cycles from the ready bit count 996 and 498 sends,   medium  Windows start at the first request accepted in steady   workload
      and the granted-case pick skipped a lone context.                             state. The granted-case pick wraps back to a lone
                                                                                    context.
L1    A toggle crossing of the register port repeats the last access after  high    Four-phase level handshake with both levels 0 in        resets
      rst_n alone, acknowledges a write lost to rst_n, and creates one              reset, and cfg_ack held low while the core is in
      after rst_cfg_n alone.                                                        reset.
L2    Gated flops get no clock in reset because enables come from           high    The reset is ORed into each gate enable, and the        resets, four-state
      registered updates. After rst_n, context 9 allocates slot 5 while             minimum reset length covers it.                         simulation
      its head is 0 and stale descriptors are sent.
L3    Class 2 has weight 0 and two ready contexts. The reload loads 0       high    Plain round robin in the same cycle when no class with  weights
      again and nothing is granted.                                                 a candidate has budget. Weights reset to 1.
L4    rst_n falling mid-cycle leaves desc_ready at 1 until the next edge,   medium  reset_hold_n gates desc_ready, work_valid and cfg_ack,  resets
      where a transfer is accepted and lost. Events just after release are          and the release window is stated in clock edges.
      dropped with no stated window.
L5    Limit 16 and count 6, then the limit is written to 4. The count       low     A limit write adds the difference (S3), so the count    credit
      stays 6 and six more requests go out.                                         becomes -6 and no request leaves until returns lift it
                                                                                    above 0.
B1    The grant loop was given 1,050 ps and about 30 gate levels, leaving   medium  Budget restated as about 820 ps or 19 LVT levels.       placed STA at SS, grant
      out clock-to-QN, setup, derates and wire.                                     Level 2 at the centre of the context table, reset       loop
                                                                                    folded into the next-state select.
B2    An event update in one cycle (register, decode, 128-to-1 read,        medium  Split into E1 (read) and E2 (update), with grants       placed STA at SS, event
      saturating add, write-back) takes about 1,160 ps before derates.              merged and a second event bypassed. The context is      path, and credit
                                                                                    granted in cycle *t* + 5.
B3    Clock nets above the leaf level end on M1 pins, so a literal clock    medium  Via stack and landing metal within 1.0 um of a clock    clock layer report on the
      layer report cannot reach zero.                                               cell pin count as pin access. Those nets are routed on  first routed database
                                                                                    M5 to M7.                                               (run R8: 0 misses)
B4    fakeram_256x64 has 139 signal pins, so a literal padding report       low     The list is the standard cells with five or more        padding report on the
      fails the four abutted macros.                                                signal pins. Macros keep a 1 um halo.                   placed database
B5    Skid buffer, write buffer, output queue, candidates and register      low     Flops estimated per unit. Tree, chains and outline are  first synthesis
      port add about 800 flops, about 8,600 rather than 7,500.                      sized from the first synthesis.
====  ====================================================================  ======  ======================================================  ==========================

2 Second reading
================

A second reading of the plan, with the protocol worked cycle by cycle, gave
the findings below. Their fixes are settled in "Send scheduler: ports and
registers" and described in "Send scheduler: specification".

====  ====================================================================  ======  ======================================================  ==========================
ID    Failing case                                                          Sev.    Fix or reason for none                                  Test or run
====  ====================================================================  ======  ======================================================  ==========================
S1    An RTS served from the write buffer cancelled the buffered write, so  high    Only a grant that frees the slot (eager or data send)   make model
      the data send after CTS read a row that was never written.                    cancels a buffered write. An RTS copies the descriptor  (counterexample),
                                                                                    and leaves the write.                                   (PM3), bank_pair
S2    rst_cfg_n asserted near a clk_cfg edge cleared part of a              high    Synchronous clears come from reset_clear_n, whose       resets
      register-port request while the rest loaded, so the core could                assertion is synchronized. The asynchronously asserted
      perform an access with part of its address or data cleared.                   reset_hold_n gates the ports only.
S3    A limit written to 0 to pause a context clamped its count to 0.       high    A limit write adds the difference to the count. The     credit, make model
      Unspent credits are not returned, so the context did not resume when          table holds spent credits, so the count is the limit    (PM1, PM2)
      the limit was restored.                                                       less the spent credits.
S4    A credit return in E2 wrote a count computed before a limit write     high    The table holds spent credits, which a limit write      make model
      made while the return was in E1, so the limit write was lost.                 does not change, so a return in flight cannot undo it.  (PM4, PM5), credit
S5    Clock gating and load enables held an unused rendezvous code while    medium  The rendezvous state has a load enable with an          formal/sched_rdv.sby
      no grant or event arrived, so the context could stay in it and not            unused-code term, so an unused code returns to IDLE in
      be granted.                                                                   the next cycle.
====  ====================================================================  ======  ======================================================  ==========================

3 Review of the status read
===========================

The two-stage status read of "Send scheduler: specification", section 3.7,
replaced a flat 128-to-1 read after run R5 traced the crowding over the
context table to its mux trees. A reviewer given only the requirements and
the changed specification worked cases through it. The findings and their
dispositions are listed below.

====  ====================================================================  ======  ======================================================  ==========================
ID    Failing case                                                          Sev.    Fix or reason for none                                  Test or run
====  ====================================================================  ======  ======================================================  ==========================
R1    A grant, a return or an event to the read context between capture     medium  Section 3.7 now gives the cycles: snapshot at the end   invalid, credit (settled
      and the access. The section did not say in which cycle the                    of *a* + 1, access in *a* + 3, as with the flat read.   contexts); the snapshot
      snapshot is taken.                                                            The register port's snapshot rule is unchanged.         cycle itself is not seen
R2    Stage 2 loads in every cycle, so ``cfg_rdata`` could change while     medium  None needed. ``cfg_rdata`` comes from the acknowledge   resets, random (bench
      ``cfg_ack`` is 1 and a torn count could cross to clk_cfg.                     data register, loaded only in the cycle of the access.  check of stable rdata),
                                                                                    Section 3.7 says so.                                    signoff crossings
R3    Group numbers 16 to 31 exist in the upper five bits. A read of        low     The group select picks nothing above 15, and the        invalid (reads of 0x1200,
      context 128 or 256 must read 0.                                               address decode reads 0 for an invalid context.          0x1201, 0x1202, 0x13FC)
R4    Occupancy counts from allocation in I1, while the ports document      low     Unchanged by this structure. An accepted descriptor     full_ring
      counts every accepted descriptor. A descriptor between acceptance             counts from its allocation in I1, one or two cycles
      and allocation is not counted.                                                after the handshake or later while its ring or the
                                                                                    write buffer is full, and is counted before any grant.
                                                                                    Section 5.2 of the ports document states it.
R5    Stage 2 (group select across the table, 9-bit subtract, register)     medium  Estimated in section 3.7 at 1,050 ps of 1,176 ps.       run R5, placed STA
      has no budget row, at 128 or 160 contexts.                                    Its slack is read from the placed database.             (func, SS)
R6    416 group flops and 26 stage-2 flops change the flop count, the       medium  They are not gated and have no reset, as the flat       run R5 synthesis and
      chain lengths, the area and the starting utilization.                         read's registers were. Section 13 carries the new       floorplan figures
                                                                                    synthesis figures, and the chains are rebalanced by
                                                                                    placement.
R7    rst_n falls between the stages. Does the access complete with data    low     Unchanged. The stages are data only, and the access     resets
      from before the reset, and can an acknowledge be created?                     control (capture, phase, acknowledge) is cleared as
                                                                                    before, so no acknowledge is created or repeated.
R8    An unused rendezvous code read through stage 2.                       low     Read as IDLE (section 3.7). An unused code returns to   formal/sched_rdv.sby
                                                                                    a used one in the next cycle.
R9    The E1 read and the intake lookup are still flat 128-to-1 reads and   open    Left as they are. A registered split of E1 would move   run R5 (wire map of the
      may be built the same way.                                                    the grant of section 3.6 to *t* + 6. Run R5 measures    event read)
                                                                                    what the E1 read carries.
====  ====================================================================  ======  ======================================================  ==========================

4 Review of ECO 1
=================

The ``ISSUED`` register of release 1.1 changes the register map. A reviewer
given only the requirements, "Send scheduler: ports and registers" and the
changed specification worked cases through it: the wrap, a clear against a
transfer in the same cycle and in the next, a read across each reset and in
the first cycle after each reset ends, reads while ``work_ready`` is low,
back-to-back accesses and the timing claim of the specification's section
3.8. The findings and their dispositions are listed below.

====  ====================================================================  ======  ======================================================  ==========================
ID    Failing case                                                          Sev.    Fix or reason for none                                  Test or run
====  ====================================================================  ======  ======================================================  ==========================
E1    With a transfer in every cycle, the map named two sample points for   high    Section 5.2 names the edges: a clear acts at the edge   workload (CASE I1 to I3),
      a read (the edge of the access, and "like CTX_STATE", two edges               that performs the write, and a read returns the         backpressure (I1), resets
      earlier), and neither is visible at the ports, so no read could be            requests accepted before the edge one cycle ahead of    (I4, I5)
      predicted.                                                                    the edge that performs it. The order against transfers
                                                                                    between the rise of cfg_req and of cfg_ack is free.
E2    The specification claimed more than 500 ps of slack from work_ready   medium  The first ECO placement measured -302 ps at SS: the     ECO 1 run E3, setup at SS
      to the counter. With the register beside the register port the wire           increment put the enable at the head of a 17-level      on the final layout
      across the die and the gates leave about 140 ps.                              carry chain. The transfer is now registered first
                                                                                    (issued_pending), and section 3.8 gives the cause.
E3    The wrap needs 2^32 transfers, 5.05 s at one a cycle, so no           medium  A step proof on the patched copy shows that from any    make eco1-formal (wrap
      simulation reaches it.                                                        count one held transfer adds one modulo 2^32, that a    covered), and its
                                                                                    clear and reset give 0, and that a read returns the     self-test on a saturating
                                                                                                                                            count
                                                                                    count before the access. The bench reads counts up to
                                                                                    35,514 only.
E4    A release 1.0 block reads 0 at 0x000C for ever, and a release 1.1     medium  None in the block. INFO has no free bit, and the        none; the integration
      block reads 0 after rst_n or a clear, so no read tells the releases           change defines ISSUED only. The integration notes       notes state the probe
      apart.                                                                        give software a probe: a known transfer count between
                                                                                    two reads.
E5    rst_n falls while cfg_ack is 1 after a read. If the acknowledge data  medium  Section 5.2 states that the acknowledge data has no     resets (stable cfg_rdata
      register were cleared, cfg_rdata could change while cfg_ack is 1.             reset and loads only at an access, as built since       while cfg_ack is 1)
                                                                                    release 1.0.
E6    rst_n falls while a transfer is offered. If the count took            low     Section 5.2 counts work_valid at the pin, after its     resets (CASE I4); reads
      work_valid ahead of its reset gate, it could count a request                  reset gate, which is the signal that the ECO's AND      acknowledged up to 4
      that the packet engine never saw.                                             takes.                                                  clk_cfg cycles after the
                                                                                                                                            fall (CASE I7)
E7    A read, a pulse of rst_n and five transfers give a difference of      low     Section 5.2 states that a difference holds only with    none (stated rule)
      4,294,963,205 modulo 2^32, which hides the reset.                             fewer than 2^32 transfers and no rst_n between reads.
E8    The specification cited a section 14 that did not exist, and chain    low     Section 14 describes the ECO. The 33 registers join     scan shift simulation of
      15 is kept for clk_cfg, so stitching the new flops by location                core chain 1 between two registers of sched_regs.       the ECO layout, every
      could cross clocks.                                                                                                                   chain
====  ====================================================================  ======  ======================================================  ==========================

5 Review of ECO 2
=================

The spare modules of release 1.2 change the layout's architecture. A
reviewer given only the requirements, section 15 of "Send scheduler:
specification", the spare inventory of a placed trial and the planned
register-port fix worked three cases through them: the planned fix, a
change of ECO 1's size (a 32-bit counter) and a hold or setup repair at the
far corner of the context table. The reviewer ran no tool on the layout.
The findings and their dispositions are listed below. Findings P4, P5, P8,
P9 and P16 changed the plan before release 1.2 was built.
After the review, the tie routing of run E5 did not end clean and the plan
changed again: a tie cell beside each spare, sites chosen clear of release
1.1's wires, a grid of 13 by 9 points, and one scan flop with two plain
flops per module (section 15). Rows P4, P5, P7, P14, P16 and P17 are
brought to that change; the reviewer did not see it.

====  ====================================================================  ======  ======================================================  ==========================
ID    Failing case                                                          Sev.    Fix or reason for none                                  Test or run
====  ====================================================================  ======  ======================================================  ==========================
P1    The planned register-port fix moved only the gates on the enable      high    Section 15.6 now moves every select leg of the 49 bus   the fix's own trial on a
      net. A select leg fed by the enable's complement would still follow           registers, in either polarity, and takes the            copy of release 1.2, with
      request_level alone and load a wrong value.                                   complement from a spare NAND2 with the same inputs.     equivalence against its
                                                                                    The fix is not part of release 1.2.                     RTL patch
P2    One BUFx4f driving up to 98 select pins (about 80 fF) gives about     medium  Section 15.6 drives the inputs of place15777 and        the fix's own trial: slew,
      238 ps of slew at SS, near the input slew limit.                              place15778 from the spare AND2 where their loads are    capacitance and fanout at
                                                                                    all select gates, and moves only the direct select      SS and FF
                                                                                    loads to the BUFx4f.
P3    The fix changes the port's behaviour, so equivalence against ECO 1's  medium  Section 15.6 lists what the fix carries: RTL and bench  the fix's own bench cases
      copy fails without an RTL patch, and base layers were not defined.            patches, section 6.1 brought to it, and its own         (back-to-back requests)
                                                                                    configuration keeping base_layers against release 1.2.  and equiv
P4    The wire budget takes the BUFx2's drive for every type. The x1        high    Section 15.4 states that the budget is for a wire       spare inventory of release
      spares (4.9 to 5.8 kOhm at SS) reach only 11 to 13 um within it, and          driven by a module buffer, that an x1 spare drives a    1.2 (D_max against the
      a detour uses two wires.                                                      farther load through one, and that a detour costs two   BUFx2 reach, overall and
                                                                                    wires. The sizes stay x1 to keep the load on existing   by type)
                                                                                    drivers small.
P5    The pitch rule passes by 0.76 um on the placed spares and holds only  medium  Section 15.4 gives the rule as a measured result, per   make eco2-spare-inventory
      for the first use of each type.                                               type. Each fix runs the inventory again with its        on the final layout
                                                                                    spares left out. On the plan as built the scan flop
                                                                                    misses it (listed).
P6    Distances are straight Manhattan lengths. A route around macros and   medium  None in this release. A fix's own routing with every    not run (trial routings of
      held wires can be 30% longer, about 15 ps at 21.6 um.                         other wire held reports its routed length.              sample connections are
                                                                                                                                            open)
P7    A change of ECO 1's size cannot be made on the spares. Its 33 flops   high    Section 15.8 states the largest change that the spares  none (stated limit)
      need many modules far apart, and a ripple carry across them misses            serve (a few gates and at most three flops within one
      the period at SS.                                                             module's reach). A change of ECO 1's size needs new
                                                                                    cells.
P8    Spare flops used by a fix would stay outside scan, against the full-  high    Section 15.3 requires a used spare flop to be stitched  scan shift simulation of
      scan requirement.                                                             in metal into the nearest chain of its clock domain,    each fix's layout
                                                                                    with the chain list and scan shift simulation updated.
P9    The nearest leaf net can be gated or of the other clock, a spare ICG  medium  Section 15.3 states the rules: an ungated leaf net of   clock report and clock-
      can be overloaded, and SDFH has no reset.                                     the flop's own clock, a spare ICG for flops of its own  layer rule report of each
                                                                                    module only, and a clear through the D logic.           fix
P10   Hold repair on a spare buffer at 21.6 um adds about 32 ps at FF for   medium  Section 15.8 states the cost and plans a repair only    none (stated limit)
      about 60 ps of setup at SS.                                                   where setup slack at SS exceeds about 65 ps.
P11   Spares repair setup only by moving loads behind a buffer, since a     medium  Section 15.8 states it.                                 none (stated limit)
      metal-only fix cannot resize a cell.
P12   The tied spares add stuck-at faults that no pattern can detect, so    medium  Section 15.3 states that their faults are tied. The     none in the project (open)
      coverage counted over all faults falls.                                       project generates no patterns, so no coverage figure
                                                                                    is given.
P13   Spare flops and clock gates with tied clocks may show as unclocked    medium  Left to the sign-off command's clocks and constrained   signoff run of sched_eco2
      or unconstrained endpoints.                                                   checks on release 1.2.                                  (clocks, constrained)
P14   Each TIELO drives 30 inputs and each TIEHI 37, and one faulty tie     low     Changed after the review: each spare now has a tie      spare inventory (ties);
      cell disables its module.                                                     cell of its own (section 15.3), so a tie drives one     signoff run of sched_eco2
                                                                                    spare's inputs and a faulty tie disables one spare.     (electrical)
P15   Tie levels were chosen from the TT tables, and at SS eight types      low     Section 15.3 names TT and gives the leakage at TT and   scripts/spare_leakage.py
      would leak less at the other level (about 2.6 uW in all).                     SS.
P16   Moved points crowded the eastern channel (columns 8 and 9 about 3 um  low     A moved point within half a pitch of a grid point that  spare inventory of release
      apart), and the text placed them on the west face of the array.               did not move is dropped (ten points on the grid of      1.2
                                                                                    release 1.2), and section 15.4 is corrected.
P17   The inventory was read from the placed database and gives distances   medium  The inventory of record is written from the final       make eco2-spare-inventory
      from group centres only, without drive, modules in reach or reach             database and compared with the committed copy. Reach
      after first use.                                                              by type is reported since the plan changed; farthest
                                                                                    cells, modules in reach and reach after first use are
                                                                                    not.
P18   The 1% floor counts cells, not the flops, sums and buffers that a     low     None. The floor is the plan's. Section 15.8 states      none
      fix needs.                                                                    what a module serves.
====  ====================================================================  ======  ======================================================  ==========================
