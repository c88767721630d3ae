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

![Routed layout, run R3](runs/img/final-r3.png)

## Status

The RTL is frozen (commit 13158b5, see the specification's section on the
freeze). The flow has run from synthesis to a routed database, fill, GDS and
extraction (run R3). The design is **not signed off**.

The sign-off figures in the table come from run R3 (flow at commit 0d1d956):
`make signoff` ran on that layout in both modes, SIGNOFF FAIL, with detailed
routing stopped after three passes at 32,965 router violations. Of the
project's own scripts in it, scan shift, four-state, clock report and
floorplan check pass, and the rule reports fail on clock layers.

The flow has changed since (commit 5d0d6a9, run R4): the clk port in the
middle of the north edge, clk_cfg on M6, M8 straps twice as dense, a partial
placement blockage north-west of the macros, port buffers, margins in the
repair on the global routes, six router passes, and an ECO stage that is not
yet part of `make final`. Run R4 went through global routing (no overflow)
and its repair (setup +22.0 ps, hold +5.0 ps at FF on global-route
parasitics); its detailed routing left 60,094 violations after the first
pass, about as many as run R3 (64,596), and 25,088 after the second (R3:
34,493); it was stopped there for time, so no routed database and no
sign-off run exist on this flow yet. The misses are listed below and
in `signoff/pending`. Figures name their run; the run records are in
`runs/`. Timing is func mode at SS unless named.

| Target (specification)                          | Measured                                      | Run, commit            |
|-------------------------------------------------|-----------------------------------------------|------------------------|
| Sends per 1000 cycles, two or more ready (1000) | 1000                                          | bench workload, 4571555 |
| Sends per 1000 cycles, one context (500)        | 1000                                          | bench workload, 4571555 |
| Credit return grantable within 6 cycles         | work request 7 cycles after the port (bound 9)| bench credit, 4571555  |
| Core clock 850 MHz, setup at SS with OCV        | -53.2 ps on extracted parasitics (259 endpoints), signoff slack check (miss) | R3, 0d1d956 |
| Hold at SS, TT and FF, 8 ps uncertainty         | +14.8 ps (SS), +7.6 ps (TT), +2.4 ps (FF), signoff slack check | R3, 0d1d956 |
| Scan shift 100 MHz                              | setup +4,465 ps at SS, hold as above, signoff slack check | R3, 0d1d956 |
| SLVT at most 28% of cells                       | 1.82% (1,572 of 86,402 cells), rule report on the final layout | R3, 0d1d956 |
| Insertion delay 350 ps, skew 80 ps at SS        | 334.0 ps, skew 34.0 ps at SS; 221.6 / 30.5 ps at FF (clock report on extracted parasitics) | R3, 0d1d956 |
| Insertion delay and skew, new clock port        | 338.9 ps, skew 61.5 ps at SS on estimated wires of the tree database (clock report) | R4, 5d0d6a9 |
| Static IR drop 3% per rail                      | 3.06% VDD, 3.00% VSS at the lower SRAMs (miss), power 53.2 mW, signoff | R3, 0d1d956 |
| Static IR drop, new grid (trial, not sign-off)  | 1.66% VDD, 1.64% VSS with run R3's instance powers | R4, 5d0d6a9 |
| Sign-off (`make signoff`)                       | SIGNOFF FAIL: 22 checks pass; routing, DRC, LVS, slack, electrical and IR fail | R3, 0d1d956 |
| Rule reports (tracks, clock layers, padding)    | reserved tracks 0 misses, padding 0 misses on 23,662 instances; clock layers 31 segments (27.6 um) off M5 to M7 (miss) | R3, 0d1d956 |
| Outline 3:2 at 52% starting utilization         | 213.03 x 142.02 um, 51.89%                    | P2, 0a14c2c            |
| About 48,000 cells                              | 82,185 synthesized (see sizing below)         | P2, 0a14c2c            |
| Global routing without overflow                 | 0 (usage 35.4%); 0 (usage 38.1%, 40 extra iterations) | R3, 5063333; R4, 5d0d6a9 |
| Detailed routing without violations             | 32,965 after three passes (capped); 25,088 after two passes, stopped | R3, 0d1d956; R4, 5d0d6a9 |

## Closed and open

Closed: the specification and review table (`doc/`), the two protocol models
(`make model`), the reference model and the self-checking testbench (12
runs, all passing; line and branch coverage above 90%, checked by signoff's
coverage check in CI; 27 of 30 drawn mutants caught, bar 26), the
rendezvous state proof (`make formal`), the constraints for func and shift,
synthesis, scan insertion (16 chains), floorplan, power grid, the rule
script, placement with func WNS within 5% of the period at SS, and the early
constraint check (`signoff run --early` passes sdc, constrained, exceptions
and the tap rule on the placed database). The clock tree stage balances the
gated branches (run C2), the repair stage buffers `scan_en` by location and
closes setup and hold on estimated wires, global routing ends without
overflow, and the repair on the global routes closes setup and hold there
(run R3). The project's own checks (scan shift through all 16 chains, the
four-state reset simulation, the clock report, the rule reports and the
floorplan check) each fail their bad case in `tests/cases/`.

Open:

- Detailed routing is not clean. Run R3 stopped after three passes with
  32,965 router violations, most of them in one area north-west of the macro
  array (x = 60 to 120 um, y = 80 to 140 um); the sign-off DRC and LVS misses
  sit there too. Run R4 lowered the cell density there to about 30% with a
  partial placement blockage, but global-route demand rose by 7.7% over the
  rest of the core, overflow removal took 40 extra iterations (67 minutes),
  and the first router pass still left 60,094 violations (R3: 64,596),
  18,465 of them M2 end-of-line keep-out. After the second pass it had
  25,088 (R3: 34,493), and the worst tiles had moved east with the cells, to
  x = 100 to 140 um over the mouth of the first macro channel. The run was
  stopped there for time, without a routed database. The next run should
  give global routing less M2 in that corner rather than spread cells
  further.
- Setup misses by 53.2 ps at SS on extracted parasitics in run R3 (259 of
  17,134 endpoints), against +7.2 ps on global-route parasitics. The repair
  on the routes now keeps a 20 ps margin (+22.0 ps in run R4), and the ECO
  stage (`make eco`) repairs on extracted parasitics: on run R3 its
  extraction reproduced signoff's figures and its repair reached +5.0 ps by
  the resizer's estimate (run E1), but its routing part has not run, and
  `make final` does not read it yet.
- signoff's electrical check failed in run R3: 191 pins over the 320 ps slew
  limit at SS (worst 435 ps), one pin over its capacitance limit at FF, and
  nine ports that met logic with no buffer. The flow now buffers every port
  whose net feeds logic (269 buffers in run R4) and repairs slew and
  capacitance on the global routes with 15% and 10% margins; signoff has not
  judged a layout of this flow yet.
- signoff's LVS trace found 743 shorts and its DRC 13 rules broken in run
  R3, all from the router violations; the counts are in `signoff/pending`.
- Static IR drop missed in run R3 (3.06% VDD, 3.00% VSS), almost all of it in
  the one-cut M5 to M8 via stacks beside the SRAMs. With M8 straps twice as
  dense, a drop analysis of the R4 database with R3's instance powers read
  1.66% and 1.64% (run R4); signoff's own figure needs a routed layout.
  signoff takes each SRAM at its Liberty power plus the 3 mW of the locked
  `macro_mw` (5.42 mW), while the specification takes each SRAM as 3 mW; the
  figure is therefore conservative.
- The clock layer rule report found 31 segments (27.6 um in all) on M2 to M4
  of clock nets above the leaf level in run R3: nine at the `clk_cfg` port,
  whose pin is now on M6, and 22 short router detours between clock cells
  standing side by side, which the flow does nothing against yet.
- Clock: with the clk port in the middle of the north edge the latest
  arrival fell by 20 ps on estimated wires (338.9 ps, run R4), but the skew
  rose to 61.5 ps, because the branch balance only delays early gated
  branches while the free registers now arrive earlier (288.5 to 320.0 ps).
  The tree changes of run C3 (no builder delay buffers, trunk buffers,
  sized clock gates) are not in the flow.
- The placement stage puts repair buffers on clock nets, which the clock
  stage removes before building the tree.
- A second mutant draw (`--seed 2`) catches 25 of 30, one short of the bar;
  its survivors change no output under resets of the minimum length (see the
  verification document).
- The twelve bench runs take about 33 to 38 s of simulation together, close
  to the 40 s that signoff allows for them.
- CI time: a full run of `.ci/run` took 68 to 89 minutes at the last
  landings, most of it in timing-driven global placement of 83,000 cells,
  well past the 20-minute aim.

### Sizing

The specification plans 128 contexts and about 48,000 cells and accepts 96 to
160 contexts. Synthesis gives 82,185 cells at 128 contexts (commit 0a14c2c),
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
| `make ci`               | The landing checks, run by `.ci/run`: bench, coverage and mutants under signoff, the proof, the flow through placement, `signoff --early`, the floorplan and scan check and the self-tests of the project's own checks |
| `make bench`            | signoff's lock, design and bench checks                           |
| `make place`            | synthesis, floorplan, power grid, global and detailed placement   |
| `make report`           | placed timing in both modes, budgeted paths, picture              |
| `make cts`, `make repair`, `make route_global`, `make route_repair` | clock tree with branch balance, repair after the tree, global routing, repair on the routes |
| `make route`, `make final` | detailed routing; fill, final database, GDS and SPEF            |
| `make eco`              | repair on the routed layout with extracted parasitics, and routing of the touched nets (not yet read by `make final`) |
| `make clock-report`, `make rule-reports` | insertion delay and skew at each corner; the product-rule reports on the final layout |
| `make signoff`          | every stage to GDS, then `signoff run` and the project's own scripts on the final layout |
| `make formal`           | rendezvous state proof                                            |
| `make scan-shift`       | scan shift simulation of the placed netlist, every chain          |
| `make fourstate`        | four-state reset simulation of the RTL in Icarus                  |
| `make model`            | Murphi models of the credit and rendezvous protocol (outside CI)  |

The test command is `make ci`. Every stage writes its database under
`build/sched/` and is redone only when the content of its inputs changes.

## Layout

| Folder         | Contents                                                        |
|----------------|-----------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                          |
| `tb/`, `model/`| testbench, reference model, macro model, protocol models        |
| `formal/`      | rendezvous state proof                                          |
| `constraints/` | SDC for func and shift                                          |
| `flow/`        | Yosys and OpenROAD scripts, rule script                         |
| `scripts/`     | the project's own checks                                        |
| `signoff/`     | sign-off configuration, locked limits, pending items            |
| `doc/`         | specification, interface, review, integration, verification     |
| `runs/`        | run table and run records                                       |
| `tests/cases/` | bad inputs that the project's own checks must fail on           |
