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

![Placed layout, run P2](runs/img/place-p2.png)

## Status

The RTL, the testbench and the flow through global routing are in place, and
timing is met on the global routes. The design is **not signed off**: the
first detailed routing left 66,370 router violations after its first pass and
was stopped, so GDS and the full sign-off run in both modes have not run. Figures below name their run; the run
records are in `runs/`. Timing is func mode at SS unless named.

| Target (specification)                          | Measured                                      | Run, commit            |
|-------------------------------------------------|-----------------------------------------------|------------------------|
| Sends per 1000 cycles, two or more ready (1000) | 1000                                          | bench workload, 4571555 |
| Sends per 1000 cycles, one context (500)        | 1000                                          | bench workload, 4571555 |
| Credit return grantable within 6 cycles         | work request 7 cycles after the port (bound 9)| bench credit, 4571555  |
| Core clock 850 MHz, setup at SS with OCV        | worst slack +7.0 ps on global-route parasitics after repair on the routes (no extraction yet) | R1, 275d7f8 |
| Hold at SS and FF, 8 ps uncertainty             | +13.4 ps (SS), +5.0 ps (FF) on global-route parasitics | R1, 275d7f8 |
| Scan shift 100 MHz                              | worst slack +4,503 ps at placement            | P2, 0a14c2c            |
| Outline 3:2 at 52% starting utilization         | 213.03 x 142.02 um, 51.89%                    | P2, 0a14c2c            |
| SLVT at most 28% of cells                       | 1.78% (1,533 of 86,031 cells), rule report    | R1, 275d7f8            |
| About 48,000 cells                              | 82,185 synthesized (see sizing below)         | P2, 0a14c2c            |
| Insertion delay 350 ps, skew 80 ps at SS        | 358.9 ps (miss), skew 36.4 ps at SS; 248.3 / 39.2 ps at FF (clock report, estimated wires) | R1, 275d7f8 |
| Global routing without overflow                 | 0 (usage 35.2%)                               | R1, 275d7f8            |
| Detailed routing without violations             | 66,370 after the first pass, stopped          | R2, 265a188            |
| Static IR drop 3% per rail                      | not run                                       | open                   |
| Rule reports (tracks, clock layers, padding)    | padding 0 misses on 23,662 instances; wire rules not run on a routed layout | R1, 275d7f8 |

## Closed and open

Closed: the specification and review table (`doc/`), the two protocol models
(`make model`), the reference model and the self-checking testbench (12
runs, all passing; line and branch coverage above 90%; 27 of 30 drawn
mutants caught, bar 26), the rendezvous state proof (`make formal`), the
constraints for func and shift, synthesis, scan insertion (16 chains),
floorplan, power grid, the rule script, placement with func WNS within 5% of
the period at SS, and the early constraint check (`signoff run --early`
passes sdc, constrained, exceptions and the tap rule on the placed
database). signoff's crossings and structure checks pass on the placed
database of run P2 (`-D stage=5_place`), and its gate-level simulation
(gatesim, 24 of 24) passes on the synthesized and placed netlists. The
project's own scan shift simulation flushes every bit through all 16 chains
of the placed netlist (8,243 flops), and its four-state simulation shows no
unknown control output after reset; each of these checks fails on its bad
case in `tests/cases/`. The clock tree stage balances the gated branches
(run C2), timing repair after the tree closes setup and hold on estimated
wires, and global routing ends without overflow (run R1). The rule reports
(`scripts/rule_reports.tcl`: reserved tracks, clock layers, padding, SLVT
share) fail each of their bad cases; they have run on the placed database
only.

Open:

- Detailed routing left 66,370 violations after its first pass (58 minutes
  at 8 threads), more than half of them on M2, and was stopped in its second
  (run R2). The global-route derates on M2 and M3 had been lowered to clear
  the overflow over the west macro column, and M2 then ran at 51% of its
  capacity. The cure belongs in the floorplan, so that the wires into the
  first macro channel do not all cross the west column on M6, with the old
  derates restored.
- Fill, GDS, extraction and the full `signoff run` in both modes have not
  run on a routed database, so DRC, LVS, antenna, IR drop, power and signed
  timing have no figures, and `make signoff` has not run to its end. The
  fill and GDS steps ran on a copy of an unrouted database (424,210 fillers;
  the SRAM an empty black box in the GDS). The stages and the target are in
  the Makefile (`route_repair`, `route`, `final`, `signoff`).
- Clock insertion delay: the latest register arrives at 358.9 ps at SS on
  estimated wires, over the 350 ps bound (`scripts/clock_report.tcl` fails
  it). The free branches alone reach
  354.7 ps, so the tree itself has to get shallower.
- `scan_en` is one unbuffered net of 8,292 pins, because case analysis holds
  it in func mode and repair leaves it alone. signoff's electrical check is
  expected to fail on it until the repair stage builds a buffer tree for it.
- The clock layer report will count the landing wires of `clk_cfg`, whose
  pin lies on M4 on the west edge, as misses: a port is not a clock cell pin
  in the pin-access reading.
- The placement stage puts repair buffers on clock nets, which the clock
  stage removes before building the tree.
- A second mutant draw (`--seed 2`) catches 25 of 30, one short of the bar;
  its survivors change no output under resets of the minimum length (see the
  verification document).
- The twelve bench runs take about 33 to 38 s of simulation together, close
  to the 40 s that signoff allows for them.
- CI time: a full run of `.ci/run` took 84 minutes at the last landing, 59 of
  them in timing-driven global placement of 83,000 cells, well past the
  20-minute aim.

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
