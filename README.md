# Salamanca-SCHED: credit-gated send scheduler

`sched` is the send scheduler of the NIC's send path. It takes 64-bit send
descriptors from the host interface, keeps them in one 16-slot ring for each
of 128 destination contexts (eight fakeram_256x64 macros), and sends 80-bit
work requests to the packet engine for contexts that hold credit, one per
cycle at 850 MHz. Credit returns and rendezvous events (clear-to-send,
completion) come from the receive path, and a register port on its own
100 MHz clock sets credit limits, classes, class weights and the rendezvous
threshold. The block is implemented flat on ASAP7 with full scan, clock
gating and the product manufacturability rules.

Release 1.1 adds the register `ISSUED` at 0x000C, a wrapping 32-bit count
of the work requests accepted at the work link, and raises every hold
endpoint to at least 6 ps at SS, TT and FF, as ECO 1 on release 1.0's
layout.

Release 2.0 is the block laid out again from its RTL. The RTL carries
ISSUED and mends four faults of releases 1.0 to 1.2: classes of weight 0
starved by budget grants, a second acknowledge after `rst_n` during a
register access, idle cycles after a `CTX_LIMIT` write and after
`work_ready` has been 0. Shift mode now times `scan_en` as an input. Its
layout (run R11) is signed off: SIGNOFF PASS with every project script
passing. Release 2.0 is the newest release (section Release).

ECO 2 (release 1.2) adds spare-cell modules to release 1.1's layout for
later metal-only fixes. It is signed off but not released; release 2.0's
new layout has no spare modules, and placing them there would be an ECO
on release 2.0's database.

![Final layout of release 2.0 (run R11), supply wiring left out](runs/img/final-r11.png)

## Status

### Release 2.0 (repaired RTL), signed off and released

Release 2.0 is laid out from the RTL, not as an ECO, because its repairs
reach the grant loop and ECO 1's register is now part of the RTL. The
sources differ from release 1.1 in these ways:

- ISSUED and its checks, which ECO 1 held as patches, are in the RTL, the
  reference model and the bench, and its step proof runs on the RTL (`make
  formal-issued`).
- The arbiter's reload grants take a pointer of their own, so the classes
  that hold a ready context take reload grants in turn, whatever the budget
  grants between them ("Send scheduler: ports and registers", section 4).
- `cfg_ack` rises only when an access completes and, once the core is seen
  in reset, stays low until the next access completes (section 6.1).
- A `CTX_LIMIT` write forms its context's ready bits from the written value
  in the cycle of the write, in place of clearing them for a cycle.
- Admission counts the current cycle's grant only when that cycle was
  admitted, so a grant follows the first cycle with room after a stall.
- Shift mode times `scan_en` as an input of both clocks with the budget of
  half the shift period and a minimum of 0, in place of case analysis
  (`constraints/sched_shift.sdc`). Each repair stage of the flow mends hold
  from `scan_en` in its func session with the case lifted, and the routed
  repair asks 10 ps of hold, to keep release 1.1's 6 ps.

Each repair has a bench case that fails on a copy of the RTL with the fault
put back (`make bench-selftest`, patches in `tests/cases/`), and case B2
now counts the credit latency from the edge that samples the return
("Send scheduler: verification", section 9). Run R11 (`make final
THREADS=12`, started at 74f89f2 in an empty build folder, with the fix and
second clock stages added on its way) builds the layout, and `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` at f2ced5e signed it off (run record
"Run R11").

| Target                                           | Measured                                          | Run, commit |
|--------------------------------------------------|---------------------------------------------------|-------------|
| Classes of weight 0 served in reload cycles      | case reload_turns: 1,143, 285, 286 and 286 grants of 2,000 with weights (1, 0, 0, 0) and 77, 1,539, 77 and 307 with (0, 5, 0, 1), at least 249 and 70 asked; release 1.1's RTL gives 1,000, 1,000, 0, 0 and 0, 1,428, 286, 286 | bench, 5866b08 |
| One acknowledge for each access across `rst_n`   | case single_ack: 0 of 32 fall times and host delays wrong; 6 of 32 with the old port | bench, 5866b08 |
| No idle cycle after a `CTX_LIMIT` write          | case limit_write: none in 12 writes; the old RTL left two idle cycles in a row after each write to a context streaming alone | bench, 5866b08 |
| A request in every cycle after `work_ready` returns | case stall_end: none missing after stalls of 1 to 100 cycles; the old admission lost one cycle after each | bench, 5866b08 |
| Credit return: request by *t* + 9, grant by *t* + 6 | request at *t* + 8 (case B2 prints 8), grant in *t* + 5 | bench, 5866b08 |
| Sends per 1000 cycles (1000, 500)                | 1000 and 1000                                     | bench, 1b41ce2 |
| Coverage and mutants                             | 100% of lines (515) and branches (221); 28 of 30 and 17 of 20 mutants caught (bars 26 and 14), the five survivors of release 1.1's draw | `make function`, 1b41ce2 |
| `scan_en` hold in shift mode (flow, by stage)    | +282.7 ps at SS and +184.2 ps at FF after the tree repair, +214.4 and +125.3 ps on global routes, +198.3 and +116.4 ps on the extracted routed layout (no buffer needed at any stage); sign-off figures in the row "`scan_en` in shift mode (sign-off)" | R11 |
| Setup at SS, hold at every corner (flow, by stage) | placement -4.6 ps (TNS -39.9 ps); after the tree repair +0.3 ps setup, hold +13.2 ps SS and +5.0 ps FF; global routes -16.3 ps, repaired to +40.1 ps (margin 40), hold +13.1 SS and +5.0 FF; routed and extracted, before the ECO stage's repair: setup +23.6 ps, hold +8.4 ps SS and -3.9 ps FF (676 hold buffers then inserted against a 10 ps margin); sign-off figures in the row "Setup at SS, hold at every corner (sign-off)" | R11 |
| Global routing without overflow                  | 0 (usage 35.9%)                                   | R11 |
| Detailed routing without violations              | 0 after eight passes (33,825 after the first), 7,739 s at 12 threads with the machine shared | R11 |
| Cells                                            | 82,230 synthesized (release 1.0: 82,972)          | R11 |
| ECO, clock, fix, second clock and final stages | ECO stage: routing restarted once after DRT-1231 and ended at 0 violations. Clock stage: 0 violations in each routing, 3,425 s. Fix stage: 1 net buffered for its limits, 58 hold buffers, 0 router violations, 0 limit misses, 7,260 s. Second clock stage: 30 clock nets that the fix stage's routing had moved onto M1 to M4 routed again on M5 to M7, 0 violations, no held wire changed, 2,867 s. Final stage 183 s | R11, f2ced5e |
| SIGNOFF PASS                                     | 28 checks, frozen, antenna, rebuilt, levels, faults and record not applicable, 2,997 s | R11, f2ced5e |
| Setup at SS, hold at every corner (sign-off)     | setup +21.9 ps (grant loop); hold +19.7, +13.2 and +7.2 ps at SS, TT and FF in func and shift, goal 6 ps (release 1.1: +2.2 ps, +17.5, +13.0, +7.2 ps) | R11, f2ced5e |
| `scan_en` in shift mode (sign-off)               | hold +201.0 ps at SS and +116.3 ps at FF, setup +4,295.1 ps at SS, against a 5,000 ps budget and a minimum of 0 | R11, f2ced5e |
| Insertion 350 ps, skew 80 ps at SS              | 288.5 ps and 46.0 ps on the extracted final layout (189.2 and 32.9 ps at FF); port skew of clk 14.5 ps at SS (bound 58.8), clock slew 51.0 ps at TT | `make clock-report`, sign-off, R11 |
| Power, IR drop, cells                            | 53.8 mW (workload, TT); static drop 1.66% VDD and 1.64% VSS; 85,806 cells on the final layout | sign-off, rule reports, R11 |
| Project scripts on the final layout              | scan shift of the final netlist (16 chains, 636 cycles), four-state reset simulation, clock report, rule reports (clock layers, reserved tracks and padding 0 misses, SLVT 1.85%), floorplan check, views and their check: all pass | `make signoff`, R11, f2ced5e |
| Project scripts before routing                   | four-state reset simulation of the RTL passes (no unknown in 3,433 `clk` samples); scan shift of R11's placed netlist passes through all 16 chains (chain 15 of 89 flops, the others of 571 to 572) | `make fourstate`, `make scan-shift`, R11 placement |

### Release 1.2 (ECO 2), signed off, not released

ECO 2 waits for release 2.0. Its layout is release 1.1's with spares, so it
keeps release 1.1's RTL, with the four faults that release 2.0 mends, and
its shift mode holds `scan_en` by case analysis. Its steps and scripts
(`make eco2` and the `eco2-` targets) work on release 1.0's sources and run
at commit 238304e.

ECO 2 ("Send scheduler: specification", section 15) places 107 spare
modules of 27 spares on a 13 x 9 grid over release 1.1's layout, each spare
with a tie cell of its own beside it, with every cell of release 1.1 where
it is, and routes the tie nets alone with every other wire held (`make
eco2`, run record "Run E6"). The sites are chosen clear of release 1.1's
wires (`flow/eco2/spare_sites.py`): free sites under the padding rule, no
held M1 over the pair, no held M2 on the tracks of the cells' own M2 or at
the router's access points of the tie net's pins (`flow/eco2/access.tcl`).
The tie step took out 92 spares whose tie nets kept a router violation,
and the final step six more whose internal M2 broke the corner spacing of
M2 to a held wire (found by the sign-off command on the first final
layout), so release 1.2's layout holds 5,582 spare cells. On it, `signoff
run signoff/sched_eco2.toml -j 8 --record` gave **SIGNOFF PASS** (29 checks pass, frozen, equiv and rtl among them; antenna, rebuilt, levels, faults and record not applicable; 2,290 s of mutation runs included), and `runs/signoff.csv` holds its rows (`sched_eco2`). The release
run (`--release`) has not been made yet, so release 1.2 is not released.
The review of the spare plan
(design review section 5, findings P1 to P18) changed the grid, the scan
and clock rules for used spares and the stated limits before run E5; the
plan changed again after E5 (section 15).

| Target (ECO 2)                                   | Measured                                          | Run, commit |
|--------------------------------------------------|---------------------------------------------------|-------------|
| At least 1% of the block's cells as spares       | 5,582 of 85,983 (6.49%) in 107 modules; 61 modules lack one of the 98 spares taken out (spare inventory: count passes, content and ties fail, listed) | E6, ed7c4a6 |
| Wire budget of the pitch (1% of the period at SS per wire) | not met for seven of 22 types: SDFHx1 44.13 um (25.9 ps against 11.76 ps), ICGx1 25.50, BUFx2 24.41, AND3x1 23.56, OA211x2 23.46, OAI22x1 23.16, XOR2x2 23.00 um against 22.39 um; the others within 21.94 um; context table 22.28 um, register port 9.17 um, issue register 13.46 um | E6, ed7c4a6 |
| No cell of release 1.1 moved, no held wire changed | 0 moved (placement step and the frozen check), 0 held wires changed (tie step) | E6 |
| Tie nets routed with no wire of 1.1 moved        | tie nets routed on M2 to M4 in five passes (508, 218, 179, 125, 116 violations); the 92 nets left with a violation were taken out with their spares, and 2,791 remain after the final step | E6 |
| SIGNOFF PASS of `sched_eco2`, release run        | SIGNOFF PASS (29 checks, goals 8 of 8: hold 0.0072 ns against 0.006, 5,582 cells added against 5,778, 2,791 nets rerouted against 2,889, 0 moved, 0 removed); on the first final layout drc (3 markers of M2.S.6) and routing (6 Corner_Spacing markers) failed at six spare DFFHQNx1 and ICGx1, which the final step now takes out; release run not made | E6, ed7c4a6 |
| Hold at least +6 ps at SS, TT and FF, both modes; setup at or above 0 | hold +17.6, +13.0 and +7.2 ps at SS, TT and FF in func and in shift; setup +2.2 ps at SS, as release 1.1 | E6 |
| Insertion at most 350 ps, skew at most 80 ps     | worst insertion 265.3 ps at SS and 172.7 ps at FF, skew 61.4 ps (sign-off figures); clock report at SS 324.8 ps and 62.6 ps | E6 |
| Spare leakage and total power                    | 3.4 uW at TT and 34.9 uW at SS for 107 full modules by the Liberty state tables (`scripts/spare_leakage.py`; the 98 spares taken out are not subtracted); total power 54.08 mW as in release 1.1, leakage 1.237 mW against 1.234 mW, IR drop 1.66% as in 1.1 | E6 |

![Release 1.2's layout (run E6), with the spare cells in red](runs/img/final-e6.png)

### Release 1.1 (ECO 1)

Releases 1.0 and 1.1 have the four faults that release 2.0 mends, and
their shift mode holds `scan_en` by case analysis. Their flow, `make eco1`
and the `eco1-` targets run at commit 238304e, the last whose tree holds
release 1.0's RTL.

Release 1.1 is ECO 1 (run record "Run E3"), a scripted engineering change on
release 1.0's final database, made by `make eco1` at 12 threads with
release 1.0's RTL, constraints and flow unchanged. The RTL and bench changes
are patches in `eco/eco1/`, applied to a copy under `build/eco1/src`, and
the ECO has its own sign-off configuration, `signoff/sched_eco1.toml`, with
the locked limits of its name and its own targets as goals. On E3's final
layout (commit a4ff958 for the flow) the sign-off command gives **SIGNOFF
PASS** (`signoff run signoff/sched_eco1.toml -j 12 --record`, 2,496 s): 29
checks pass, frozen, equiv and rtl among them, and antenna, rebuilt, levels,
faults and record are not applicable. `runs/signoff.csv` holds its rows
(`sched_eco1`). Every project script passes on the same layout
(`make eco1-scripts`): scan shift through all 16 chains (chain 1 now 603
flops), the four-state simulation of the patched copy, the clock report,
the three rule reports at zero, the floorplan check, and the hand-off views
with their check. The release run of 1.1 passes too (section Release 1.1
below). Run E4 rebuilt release 1.1 with `make eco1 THREADS=12` in a fresh
clone of c4cc27a from run R10's release 1.0 database, with no step by hand:
exit 0 in 14,123 s, and every database byte-equal to E3's (run record "Run
E4").

| Target (ECO 1)                                   | Measured                                          | Run, commit |
|--------------------------------------------------|---------------------------------------------------|-------------|
| ISSUED at 0x000C, read-only, write-clear, wraps at 2^32 | 12 bench runs pass on the patched copy, ISSUED checked in each and in cases I1 to I5; cases I6 and I7 (a clear withdrawn by `rst_cfg_n`, reads acknowledged after `rst_n` falls) added after the release and passing in `make eco1-bench`; step proof of the count with the wrap covered (`make eco1-formal`) | E3 sign-off; I6 and I7 on the bench of this commit; proof at df0f1cc |
| Throughput 1000 and 1000                         | 1000 and 1000                                     | E3 sign-off |
| Coverage and mutants on the patched copy         | 100% of lines and branches; 28 of 30 and 17 of 20 mutants caught (bars 26 and 14), no survivor in the ECO's logic; on the draw of `--seed 2` 26 of 30 and 18 of 20, as for release 1.0, no survivor in the ECO's logic ("Send scheduler: verification", section 8.7) | E3 sign-off; seed 2 at 457e113 |
| Hold at least +6 ps at SS, TT and FF, func and shift | +17.5 ps SS, +13.0 ps TT, +7.2 ps FF, in func and in shift (release 1.0: +6.6, +7.0, +1.7) | E3 sign-off |
| Setup at SS at or above 0                        | +2.2 ps, ISSUED's increment chain from `issued_pending`; the next path, a release 1.0 path, +20.8 ps | E3 sign-off |
| Frozen: ports, pins, pin order, outline, placement, clock tree | pass; the 183 dead gates removed and the 33 added registers are excepted by name | E3 sign-off |
| Cells added at most 1,276, nets rerouted at most 2,994 | 885 cells added, 183 removed, 0 resized, 0 moved; 2,263 nets rerouted | E3 sign-off |
| Insertion 350 ps, skew 80 ps at SS and FF        | 324.8 / 62.6 ps at SS, 223.9 / 59.6 ps at FF (project's clock report); port skew 33.1 ps at SS, clock slew 54.1 ps at TT | E3 |
| Static IR drop 3% per rail                       | 1.66% VDD, 1.64% VSS, power 54.1 mW              | E3 sign-off |
| DRC, LVS and electrical limits                   | DRC passes (25,834 markers in 17 stock rules), LVS passes, slew, capacitance and fanout pass at every corner | E3 sign-off |
| Rule reports                                     | reserved tracks 0, clock layers 0 (267 nets above the leaf level), padding 0 misses on 24,475 instances; SLVT 2.00% | E3 |
| ECO time at 12 threads                           | synthesis 744 s, patch 67 s, hold 634 s, routing 3,296 s and routed repair 2,531 s, clock stage 1,788 s and final 130 s, with the machine shared (run record "Run E3") | E3 |

### Release 1.0

Release 1.0 is **signed off** on the layout of run R8. Run R8 is
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout
(RTL eba4fe1; flow through the ECO stage as in run R6, whose databases the
run kept because their inputs did not change; the clock stage at 2329106,
the target's verdict reading at 8cdb4c2). On its final layout the sign-off
command gives **SIGNOFF PASS**: 28 checks pass, the lock among them, and
frozen, antenna, rebuilt, levels, faults and record are not applicable.
Setup at SS holds with +26.7 ps, hold with +1.7 ps at FF (+7.0 at TT, +6.6
at SS), and every electrical limit, the static IR drop and DRC and LVS
pass; `runs/signoff.csv` is recorded from this run. Every script of the
project passes on the same layout, the product rule reports included: no
clock wire above the leaf level off M5 to M7 outside the pin access bound,
no block wire on a reserved track, padding on every listed instance.

R8's clock stage (`flow/sched/clock_route.tcl`, driven by
`flow/sched/clock_route.sh`) routes each clock net above the leaf level that
has a wire on M2 to M4 again, with M2 to M4 closed to it outside a window at
each pin and every other net's wire held fixed; at eight crowded pins
(`flow/sched/clock_route_crowded.txt`) the signal nets within 0.4 um are
routed again after the clock nets, and a net left with a jog is routed
again alone in a second round. It took R7's 17 clock layer misses to 0.
R8 has three attempts: R8a stopped where the router, called twice in one
session, kept its first design (DRT-0218 on 262 nets); R8b passed every
check and script but `make` exited 1 on its own reading of the verdict
line; R8c is the same run with that reading fixed (run record "Run R8").

Release 1.0 is made from this layout (section Release below).

The figures in the table name their run and commit; timing is func mode at
SS unless named.

| Target (specification)                          | Measured                                      | Run, commit            |
|-------------------------------------------------|-----------------------------------------------|------------------------|
| Sends per 1000 cycles, two or more ready (1000) | 1000                                          | bench workload, eba4fe1 |
| Sends per 1000 cycles, one context (500)        | 1000                                          | bench workload, eba4fe1 |
| Credit return grantable within 6 cycles         | work request 8 cycles after the port, grant in cycle *t* + 5 (bounds 9 and 6) | bench credit, 0707517 |
| Core clock 850 MHz, setup at SS with OCV        | +26.7 ps (worst: the grant loop, arbiter candidate to a context's occupancy), signoff slack check | R8, 8cdb4c2 |
| Hold at SS, TT and FF, 8 ps uncertainty         | +6.6 ps at SS, +7.0 at TT, +1.7 at FF (func and shift; worst at FF a scan hop in the store, at SS a scan input), signoff slack check | R8, 8cdb4c2 |
| Slew, capacitance, fanout at every corner       | pass, signoff electrical check (13 of 13 items) | R8, 8cdb4c2 |
| Setup on global routes                          | -24.5 ps before and +41.1 ps after the repair on the routes (40 ps margin) | R6, 33d4af1 |
| Setup and hold on the routed layout before the ECO | setup +25.2 ps; hold +4.3 ps at SS, -4.6 ps at FF (OpenROAD extraction) | R6, 0f6e637 |
| Scan shift 100 MHz                              | setup +4,458 ps at SS, signoff slack check; all 16 chains shift through (project's scan shift simulation) | R8, 8cdb4c2 |
| SLVT at most 28% of cells                       | 2.01% (1,715 of 85,281 cells), rule report    | R8, 8cdb4c2 |
| Insertion delay 350 ps, skew 80 ps at SS        | 322.5 ps, skew 60.1 ps at SS; 221.5 / 57.1 ps at FF (project's clock report on the final layout's SPEF) | R8, 8cdb4c2 |
| Clock check of signoff                          | passes (16 of 16): port skew of clk 30.9 ps at SS (bound 58.8), mean arrival 265.3 ps; clock slew 54.1 ps at TT (limit 60) | R8, 8cdb4c2 |
| Static IR drop 3% per rail                      | 1.66% VDD, 1.64% VSS (signoff ir check), power 53.8 mW | R8, 8cdb4c2 |
| DRC and LVS                                     | DRC passes (no class beyond a stock block's; 25,282 markers in 17 stock rules, 66 of 330 windows); LVS passes (7 of 7 items) | R8, 8cdb4c2 |
| Sign-off, full (`make signoff`)                 | SIGNOFF PASS (28 checks, lock included; `runs/signoff.csv` recorded from it) and every project script passes; `make signoff` exit 0 (attempt R8c, 3,410 s with every stage kept) | R8, 8cdb4c2 |
| Rule reports (tracks, clock layers, padding)    | reserved tracks 0 misses, clock layers 0 misses (267 nets above the leaf level), padding 0 misses on 24,409 instances | R8, 8cdb4c2 |
| Outline 3:2 at 52% starting utilization         | 213.03 x 142.02 um (die_area_um2 30,254.5, goal at most 30,255) | R8, 8cdb4c2 |
| About 48,000 cells                              | 82,681 synthesized (see sizing below), 85,281 on the final layout | R6, dead408 |
| Global routing without overflow                 | 0 at the platform's 0.25 derate on every layer (usage 35.6%) | R6, 33d4af1 |
| Detailed routing without violations             | 0 after five passes, 1 h 34 min at 12 threads (34,586 after the first); ECO routing 0; clock stage 0 in each of its three routings (nine, seven and one passes) | R6, 0f6e637 and 49751c6; R8, 2329106 |
| `make signoff` from a clean checkout            | exit 0 in 23,684 s (6 h 35 min) at 12 threads from a fresh clone with empty build and home folders: SIGNOFF PASS (28 checks, record 19 of 19 among them) and every project script passes; every database byte-equal to R8's (stage times in run record "Run R10") | R10, 457e113 |

## Release

**Release 2.0** of `sched` is commit ea518f8 with the layout of run R11
from the repaired RTL. `make signoff THREADS=12 SIGNOFF_FLAGS=--record` at
f2ced5e gave SIGNOFF PASS (28 checks) with every project script passing,
and its figures are recorded in `runs/signoff.csv` at ea518f8. The release
run, `signoff run signoff/sched.toml -j 12 --release --out
build/signoff/release2`, ran at ea518f8 on the same final layout, in a run
of its own after the recording one, and gave **SIGNOFF PASS**: 29 checks,
the record check among them (19 of 19 figures within 2% of
`runs/signoff.csv`), with frozen, antenna, rebuilt, levels and faults not
applicable, in 3,461 s. Later commits change only documents. The views are
built by `make views` from that layout and are not committed; the
integration notes, section 13, give the figures the chip needs. The
released RTL, constraints and flow of releases 1.0 and 1.1 stay buildable
at d9ad9ec and 126991b, and the ECO 1 and ECO 2 targets run at 238304e.

**Release 1.0** of `sched` is commit d9ad9ec with the layout of run R8.
The release run, `signoff run signoff/sched.toml -j 12 --release --out
build/signoff/release`, ran in the clean clone of run R8 at d9ad9ec, on
R8's final layout, in a run of its own after the recording one, and gave
**SIGNOFF PASS**: 29 checks, the record check among them (19 of 19 figures
within 2% of `runs/signoff.csv`), with frozen, antenna, rebuilt, levels and
faults not applicable, in 2,222 s. The figures of the table above are R8's,
recorded at 8cdb4c2 and committed at d9ad9ec. The views that integration
takes (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) are built by
`make views` from that layout and are not committed; the integration notes
(`doc/integration.rst`) give the figures the chip needs.

Release 1.0 rebuilds from its sources: run R10, `make signoff THREADS=12`
in a fresh clone of 457e113 with empty build and home folders, ended with
exit 0 in 23,684 s (6 h 35 min), SIGNOFF PASS and every project script passing,
and each of its databases is byte-equal to R8's (the SPEF and GDS apart
from their dates).

What the release leaves open, each with its figure and cause (details
under Open below): hold at FF has +1.7
ps of margin on a scan hop, which release 1.1 raises; the SRAM's timing and
power come from its typical-only model, so paths into the macros, power and
IR drop are estimates.

## Release 1.1

**Release 1.1** of `sched` is commit 126991b with the layout of run E3
(ECO 1 on release 1.0's layout). The release run, `signoff run
signoff/sched_eco1.toml -j 14 --release --out build/signoff/sched_eco1_release`,
ran on E3's final layout at 126991b, in a run of its own after the
recording one, and gave **SIGNOFF PASS**: 30 checks, the record check among
them (19 of 19 figures within 2% of the `sched_eco1` rows of
`runs/signoff.csv`), with antenna, rebuilt, levels and faults not
applicable, in 1,988 s. Its views are built by `make eco1-views` from that
layout and are not committed; the integration notes, section 11, give the
figures the chip needs. Release 1.0's RTL, constraints and flow are
unchanged, and `signoff/sched.toml` still signs off its layout.

ECO 1 was made on run R8's final database. Run R10 rebuilt that database
byte for byte from a clean checkout, and run E4 ran `make eco1 THREADS=12`
on R10's copy in a fresh clone with no step by hand (exit 0, 14,123 s, the
routed repair's DRT-1231 restart taken by the step itself): every database
of the ECO is byte-equal to E3's, the SPEF and GDS apart from their dates. What release 1.1 leaves open: setup at SS has +2.2 ps on ISSUED's
increment chain; the weaknesses of its bench listed under Open below.

## Closed and open

Closed: the specification and review tables (`doc/`), the two protocol
models (`make model`), the reference model and the self-checking testbench
(12 runs, all passing; 100% of lines and branches, checked by signoff's
coverage check in CI; 28 of 30 drawn mutants caught on the default draw and 26 of 30 on a second draw, bar 26), the
rendezvous state proof (`make formal`), the constraints for func and shift,
synthesis, scan insertion (16 chains), floorplan in the frozen outline,
power grid, the rule script, placement with func WNS within 5% of the
period at SS, and the early constraint check (`signoff run --early`). The
clock tree stage balances the gated branches, the repair stage buffers
`scan_en` by location and every signal port, global routing at the
calibrated derates ends without overflow, the repair on the global routes
closes setup and hold there, detailed routing converges to zero violations
without a pass cap, and the ECO stage closes hold and slew on the routed
layout, and the clock stage routes the clock nets above the leaf level
that broke the clock layer rule again on M5 to M7, with the nets at
crowded pins routed again after them and every other wire unchanged. On
run R8's final layout every check of the sign-off command passes (SIGNOFF
PASS, 28 checks), with setup, hold and the electrical limits met at every
corner in both modes, and every script of the project passes, the three
product rule reports at zero. The hand-off views (`make views`: GDS, LEF
abstract with the reserved tracks open, Liberty at SS and FF, netlists,
SPEF, stand-alone SDCs) are built from R8's final layout and their check
(`make check-views`) passes on them (53 items, every port group of the
models within 0.01 ps of the block); the integration notes follow the block
as built. The project's own checks (scan shift through all 16 chains, the
four-state reset simulation, the clock report, the rule reports, the
floorplan check and the view check) each fail their bad case in
`tests/cases/`.

Release 2.0's sources are closed as listed in its status above: the RTL
with ISSUED and the four repairs, the bench with the rule cases and the
corrected case B2, each case failing on its bad copy, the function checks
(coverage 100%, 28 of 30 and 17 of 20 mutants), both proofs with their
self-tests, and the shift constraints that time `scan_en`. Its layout
(run R11) is signed off: SIGNOFF PASS with hold of at least +7.2 ps at
every corner and mode and setup +21.9 ps at SS, `scan_en` timed in shift
mode, and every project script passing on the final layout, the views and
their check among them. The clock stage's violation count and the fix
stage's leftover-limit check each fail their bad cases (`make
clock-route-selftest`, in CI, and `make fix-selftest`).

ECO 1 (release 1.1) is closed on run E3's layout as listed in the status
above: the ISSUED register with its review (design review findings E1 to
E8), bench cases and step proof, the ECO steps on release 1.0's database,
SIGNOFF PASS of `sched_eco1` with frozen, equiv and rtl, hold of at least
+7.2 ps at every corner and mode, every project script, the views and
their check, and the ECO's lock, design and bench check and its proof,
which CI ran until ISSUED moved into the tree's RTL. A rehearsal of
`.ci/run` in a fresh clone of 40a8049 with an empty home folder passed in
3,263 s while run R11's detailed routing (12 threads) shared the machine;
the landing CI run at stop 24 took 1,383 s with ECO 1's checks in place of
the bench's bad copies.

Release 1.0 rebuilds from a clean checkout (run R10, `make signoff
THREADS=12`, 23,684 s as the only physical-design run on the machine): SIGNOFF PASS, every project
script passing, every database byte-equal to R8's. Stage times in seconds:
synthesis 806, floorplan 18, power grid 93, global placement 433, placement
237, clock tree 296, repair 625, global routing 570, repair on the routes
750, detailed routing 5,006 (34,586, 6,855, 5,639, 187 and 0 violations),
ECO stage 7,686 (two DRT-1231 restarts), clock stage 3,113, final 147, then
the sign-off command 2,488 and the scripts with the views 1,416. The earlier figure of about
7 h 01 min rested on R6's stages and is replaced by this run's.

ECO 2's parts that are done: the spare module, grid and tie scheme in
the specification (section 15) with its review (findings P1 to P18), the
placement, tie routing and final steps (`make eco2`), release 1.2's layout
(run E6), the spare inventory check with its self-test (six bad cases,
each failing its own item, also on E6's final layout), the scan trace with
its spare case, the spare leakage script, the sign-off configuration with
its lock check (in CI up to 238304e), and release 1.1 rebuilt by `make eco1` with no step
by hand (run E4).

Open:

- Release 2.0's layout: the ECO stage's routing restart after DRT-1231 was
  finished by running `flow/sched/eco_route.tcl` with `ECO_ROUTE_ONLY=1` by
  hand after the session that ran it ended, and its stamp written by the
  stage rule; the second clock stage was added after the first sign-off
  run. `make signoff` has therefore not run the whole flow from an empty
  build folder in one go for release 2.0. Hold at FF is +7.2 ps on a scan
  hop against the 6 ps goal. The ECO stage stopped on DRT-1231 once in
  R11 and the fix stage once; each allows two restarts, so a third stop
  would fail it.
- The fix stage's routing moves wires of nets that it did not free: on R11
  it put 30 clock nets back onto M1 to M4, which the second clock stage
  then routed again. The fix stage does not hold the clock nets itself.
- Bench weaknesses of the rule cases ("Send scheduler: verification",
  section 9): the part of case limit_write with a second context streaming
  never fails on the bad copy, because the arbiter grants the other context
  in the gap (the part with one context fails after each of six writes);
  case single_ack reaches the fault only with the host lowering `cfg_req`
  three cycles after `cfg_ack`; the bad copy for case B2 delays the request
  by two cycles, since a delay of one gives *t* + 9, which the rule allows.
- Two documents still give the rendezvous flops a load enable with an
  unused-code term, where that term is part of their next-state logic and
  the flops load in every cycle: "Send scheduler: rendezvous state
  encoding", section 4, and finding S5 of "Send scheduler: design review".
- The bench takes 50 s of simulation under load, above the 40 s that the
  sign-off command notes, and `make bench-selftest` about 9 minutes at two
  jobs.
- Release 1.2 is signed off (`sched_eco2`, SIGNOFF PASS on run E6's fixed
  layout) but not released: `signoff run signoff/sched_eco2.toml
  --release` has not been run on that layout (it takes about 35 minutes and
  did not fit in this session).
- The spare inventory fails three items on E6's layout, listed in
  `signoff/pending` as rows of the project's own: the wire budget of seven
  of 22 types (the scan flop at 44.1 um, since its own M2 covers five of
  six tracks and release 1.1's wires leave no such span free in the
  centre; six more types at 23.0 to 25.5 um where spares were taken out),
  and content and ties, since 98 spares were taken out (92 whose tie nets
  kept a router violation, six for corner spacing). The tie step ran five
  router passes; passes after the second took about a minute, so a higher
  cap may take fewer spares out (untried). At some pins the router took an
  access point other than the one its own pin access gave on the first
  placement, on a track that a held wire uses; the cause was not found.
- Run E6's routing database was taken from the tie step's failed run: the
  step as first run counted the 92 removed nets as unrouted (fixed in
  91eb94c) and wrote the same database under another name. A run of the
  corrected step has not been made (run record "Run E6", section 4).
- The site rule does not check corner spacing of M2 to held wires; the six
  spares that broke it are listed and taken out by the final step rather
  than kept off those sites.
- The review's findings left open: routed lengths to the spares (P6), the
  chip's fault classing of the tied spares (P12), and modules in reach and
  reach after first use in the inventory (P17; reach by type is now
  reported). The tie step's stops on a changed held wire, a tie net without
  a wire and a pin without access have not been seen to fail on a bad
  case; its removal of spares with a violation ran in E6.
- Release 1.0's ECO stage allows two restarts after DRT-1231, and runs R6
  and R10 each used both, stopping on the same two scan pins; a third stop
  on another pin would fail the stage. R10's lock check was not applicable,
  because its clone had no lock source beside it; `signoff lock` passes in
  the project's checkout.
- The clock stage's stops on remaining router violations and on a freed
  net left without a wire have not been seen to fail on a bad case: every
  routing since R7c ended at zero, and a trial with windows too small to
  reach the pins ran the router 53 passes at 21 to 32 violations until its
  one-hour time-out (run record "Run R8", section 6); the stage's time
  bound ends such a run.
- Hold at FF: release 1.0 keeps +1.7 ps (a scan hop in the store), which
  release 1.1 raises to +7.2 ps. Release 1.1's setup margin at SS is +2.2
  ps, on ISSUED's 17-level increment chain from `issued_pending` to
  `issued[31]`; two of its gates are already SLVT. A faster incrementer in
  the RTL would give it room, but needs another RTL change.
- ECO 1's weaknesses: the bench reads ISSUED values up to 35,514 only, so
  bits 16 to 31 and the wrap rest on the step proof, which reads sched_regs
  without its concurrent assertion on write_ctx (yosys-slang does not read
  it); bench case I3 predicts the clear's edge from a calibration that
  assumes two accesses with equal clock interleaving perform at the same
  edge; cases I6 and I7 (added after release 1.1) run with no traffic and
  counts of 3 to 6, and only one of I6's six withdrawal points leaves the
  count uncleared. In run E3 the routed
  repair's second routing (after DRT-1231) was started by hand; run E4
  then ran the whole of `make eco1` with no step by hand and gave the same
  databases.
- Register port in a withdrawal: the port samples `cfg_we`, `cfg_addr` and
  `cfg_wdata` one `clk_cfg` edge after `cfg_req`, and keeps sampling its
  pins until its own clear takes hold at the third edge after `rst_cfg_n`
  falls. A bench trial whose host changed the bus to a write of
  DROPPED_DESC as `rst_cfg_n` fell had DROPPED_DESC cleared and the
  withdrawn access dropped. "Send scheduler: ports and registers", section
  6.1, and the integration notes now state that the host holds the bus
  through the second `clk_cfg` edge after the fall; the RTL of releases 1.0
  and 1.1 is unchanged, and a port that took the bus with `cfg_req` would
  need an RTL change.
- The crowding over the centre of the context table is smaller but not
  gone: the arbiter's gathering of ready bits and broadcast of grants and
  the E1 read of the event path (finding R9 of the design review), with the
  broadcast of the status context number's low bits. The grant loop holds
  the worst setup path, with 26.7 ps to spare in release 1.0 and 21.9 ps
  in release 2.0.
- The twelve bench runs take 30 to 60 s of simulation together, near the
  40 s that signoff allows for them when the machine is loaded (48.6 s in
  run R8's sign-off, whose bench check passed).

### Sizing

The specification plans 128 contexts and about 48,000 cells and accepts 96 to
160 contexts. Synthesis gives 82,185 cells at 128 contexts (commit 0a14c2c; 82,972 with the split status read, commit eba4fe1),
63,546 at 96 and 101,851 at 160 (trial syntheses of the RTL as it stood just
before commit 13158b5, which gave 82,089 at 128, with only `NUM_CONTEXTS`
changed). 96 would come nearest to 48,000, but it drops the
store to six macros, below the eight of the specification's scope. The build
keeps the planned 128, which the locked limit of 96,000 cells holds. About
450 cells per context sit in the context table, and that is where a smaller
count has to come from.

## Use

The project needs the machine's `signoff` command (sign-off of every check),
OpenROAD, Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs Rumur (Debian package `rumur`).

| Command                 | What it does                                                      |
|-------------------------|-------------------------------------------------------------------|
| `make ci`               | The landing checks, run by `.ci/run`: bench, coverage and mutants under signoff, the bench's bad copies, the rendezvous and ISSUED proofs with their self-tests, the flow through placement, `signoff --early`, the floorplan and scan check and the self-tests of the project's own checks, the clock stage's violation count among them |
| `make bench-selftest`   | each patch of `tests/cases/` that puts a repaired fault back (or delays the credit return) must fail its named bench case (`tests/bench_selftest.sh`) |
| `make formal-issued`    | ISSUED step proof, and its self-test on a saturating count (`formal-issued-selftest`) |
| `make bench`            | signoff's lock, design and bench checks                           |
| `make place`            | synthesis, floorplan, power grid, global and detailed placement   |
| `make report`           | placed timing in both modes, budgeted paths, picture              |
| `make cts`, `make repair`, `make route_global`, `make route_repair` | clock tree with branch balance, repair after the tree, global routing, repair on the routes |
| `make route`, `make eco`, `make clock_route`, `make fix`, `make reclock`, `make final` | detailed routing without a pass cap under `ROUTE_TIME_LIMIT`; repair on the routed layout with extracted parasitics and routing of the touched nets (`flow/sched/eco_stage.sh`: extraction in its own process, a new routing process after each DRT-1231 stop; `flow/sched/eco_route.tcl` with `ECO_ROUTE_ONLY=1` routes again from the stage's saved placement, with `ECO_REPORT_ONLY=1` writes the reports from a saved 8_eco); clock nets above the leaf level with wires on M2 to M4 routed again alone with every other wire fixed, and the nets at the crowded pins of `flow/sched/clock_route_crowded.txt` routed again after them, each routing in its own process (`flow/sched/clock_route.sh`; `CLOCK_ROUTE_DRY=1` stops before the first routing and saves the obstructions for a look; a routing fails only on violations that involve a net it routed, and stops after 20 passes); on the clock stage's extracted layout a buffer at the driver of each net over a slew or capacitance limit and hold buffers to a 10 ps margin, new cells alone legalized and their nets routed again, failing on any limit miss left (`flow/sched/fix_stage.sh`, `FIX_SKIP_ROUTE=1` stops before routing and saves nothing); the clock stage's scripts again on the fix stage's layout, in `build/sched/reclock` (`flow/sched/reclock.sh`); fill, final database, GDS and SPEF |
| `make views`, `make check-views` | hand-off views from the final database (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check against the layout |
| `make clock-report`, `make rule-reports` | insertion delay and skew at each corner; the product-rule reports on the final layout |
| `make clock-route-selftest`, `make fix-selftest` | the clock stage's count of router violations on made-up router reports (in CI); the fix stage's leftover-limit check on the clock stage's layout, a 1 ps slew limit and an unparsed line |
| `make signoff`          | every stage to GDS, then `signoff run` and the project's own scripts on the final layout |
| `make formal`           | rendezvous state proof                                            |
| `make scan-shift`       | scan shift simulation of the placed netlist, every chain          |
| `make fourstate`        | four-state reset simulation of the RTL in Icarus                  |
| `make model`            | Murphi models of the credit and rendezvous protocol (outside CI)  |
| `make eco1` (at 238304e) | ECO 1 on release 1.0's final database: patched copy of the sources (`eco/eco1/*.patch` applied under `build/eco1/src`), its synthesis, the cone copy and placement (`flow/eco1/cones.py`, `patch.tcl`), buffering and hold repair (`hold.tcl`), routing (`route.sh`), then release 1.0's clock and final stages on the ECO's folder; each step saves a database under `build/eco1` |
| `make signoff-eco1`     | `make eco1`, then `signoff run signoff/sched_eco1.toml` and the project's scripts on the ECO layout (scan shift, four-state on the patched copy, clock report, rule reports, floorplan check, views and their check) |
| `make eco1-bench`, `make eco1-formal` | signoff's lock, design and bench checks on the patched copy; the ISSUED step proof and its self-test (`eco1-formal-selftest`) |
| `make eco1-views`, `make eco1-check-views`, `make eco1-image` | hand-off views of the ECO layout and their check; picture with the new cells marked |
| `make eco2` (at 238304e) | ECO 2 on release 1.1's final database: spares and their tie cells placed near their grid points on sites clear of release 1.1's wires, in two passes with the router's access points between them (`flow/eco2/spare_sites.py`, `access.tcl`, `spares.tcl`, content in `flow/eco2/spare_module.txt`), tie nets routed alone with every other wire held and spares whose tie net keeps a violation taken out (`tie_route.tcl`), the spares of `spares_out.txt` taken out (`fix.tcl`), then release 1.0's final stage; each step saves a database under `build/eco2` |
| `make signoff-eco2`     | `make eco2`, then `signoff run signoff/sched_eco2.toml` and the project's scripts on the 1.2 layout (scan shift, four-state on the patched copy, clock report, rule reports, floorplan check, spare inventory, views and their check) |
| `make eco2-spare-inventory`, `make eco2-spare-inventory-selftest`, `make eco2-scan-shift-selftest`, `make eco2-lock`, `make eco2-image` | spare inventory measured from the layout and compared with `doc/spare_inventory.txt`, and its bad cases; a spare scan flop put to use outside the chains, which the scan trace must fail; signoff's lock and design checks of ECO 2; picture with the spares marked |

The test command is `make ci`. Every stage writes its database under
`build/sched/` and is redone only when the content of its inputs changes.

## Layout

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                          |
| `tb/`, `model/`| testbench, reference model, macro model, protocol models        |
| `formal/`      | rendezvous state proof, ISSUED step proof                       |
| `constraints/` | SDC for func and shift                                          |
| `flow/`        | Yosys and OpenROAD scripts, rule script                         |
| `scripts/`     | the project's own checks                                        |
| `signoff/`     | sign-off configuration, locked limits, pending items            |
| `doc/`         | specification, interface, review, integration, verification     |
| `runs/`        | run table and run records                                       |
| `tests/cases/` | bad inputs that the project's own checks must fail on           |
| `eco/eco1/`    | ECO 1's RTL and bench patches and proof, for runs at 238304e    |
| `flow/eco1/`   | ECO 1's steps on release 1.0's database                         |
| `flow/eco2/`   | ECO 2's spare modules and steps on release 1.1's database       |
