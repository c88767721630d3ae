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

![Routed layout after one ECO round on run R5 (E2)](runs/img/final-e2.png)

## Status

The design is **not signed off**. The nearest layout is E2: run R5 (RTL
eba4fe1, flow fb5ef2a), routed to zero violations, then one round of the
ECO stage (flow cecbad3) and the final stage. On it the sign-off command
(`--only` the layout and timing checks, run record R6) passes placement,
grid, macros, routing, LVS (no short, no open), DRC (no class of error
beyond a stock block's), IR (1.66% on VDD, 1.64% on VSS), power, parasitics,
corners and clocks, and the port-buffer item. Three small misses remain:
setup at SS -4.9 ps at one endpoint of the grant loop; hold at FF -7.4 ps
at 30 SRAM write-data pins, from clock cells that the ECO moved; five pins
over the slew limit on one net behind `test_mode`, which case analysis hid
from the repair. The clock layer rule
fails with 155 short M2 to M4 segments, again from the ECO's clock cell
moves (42 on R5 before it).

The flow was then changed at each cause (commits dead408 to 0f6e637): the
ECO stage no longer moves clock cells and repairs slew with the case
analysis lifted, every port gets a buffer, the repair on the global routes
keeps 40 ps of setup margin (the measured gap was 37 ps), and the ECO
routing restarts on DRT-1231. Run R6, `make signoff` from a clean checkout
with these changes, routed to zero violations in five passes (1 h 31 min),
and its routed layout, before any ECO, holds setup at SS with +25.2 ps and
misses hold at FF by 4.6 ps (OpenROAD extraction); its ECO stage was
stopped for the session's end after its repair (83 hold buffers), so no
sign-off run exists on it. The clock stage's new strap clearance for clock
cells did not cure the clock layer misses (63 on R6's routed layout).
`signoff/pending` holds the latest figures of what is still open;
`runs/signoff.csv` still holds run R3's full run.

The figures in the table name their run and commit; timing is func mode at
SS unless named.

| Target (specification)                          | Measured                                      | Run, commit            |
|-------------------------------------------------|-----------------------------------------------|------------------------|
| Sends per 1000 cycles, two or more ready (1000) | 1000                                          | bench workload, eba4fe1 |
| Sends per 1000 cycles, one context (500)        | 1000                                          | bench workload, eba4fe1 |
| Credit return grantable within 6 cycles         | work request 7 cycles after the port (bound 9)| bench credit, 4571555  |
| Core clock 850 MHz, setup at SS with OCV        | -4.9 ps at 1 of 17,914 endpoints after one ECO round (miss); -18.8 ps at 4 before it | E2 on R5, cecbad3 |
| Setup on global routes                          | -24.5 ps before and +41.1 ps after the repair on the routes (40 ps margin) | R6, 33d4af1 |
| Setup and hold on the routed layout, current flow | setup +25.2 ps at SS (TNS 0); hold +4.3 ps at SS, -4.6 ps at FF (TNS -20.0), before the ECO stage; OpenROAD extraction, not signoff | R6, 0f6e637 |
| Hold at SS, TT and FF, 8 ps uncertainty         | -7.4 ps at FF (30 endpoints into SRAM write data, each mode) after one ECO round (miss); SS and TT pass | E2 on R5, cecbad3 |
| Scan shift 100 MHz                              | setup +4,465 ps at SS, signoff slack check (hold in shift mode as in the row above) | R3, 0d1d956 |
| SLVT at most 28% of cells                       | 1.80% (1,545 of 85,821 cells), rule report on the final layout | E2 on R5, cecbad3 |
| Insertion delay 350 ps, skew 80 ps at SS        | 323.5 ps, skew 50.3 ps at SS; 217.0 / 42.9 ps at FF (clock report on extracted parasitics, before the ECO) | R5, fb5ef2a |
| Clock check of signoff                          | passes: mean arrival 274.7 ps, skew 49.1 ps, clock slew 54.0 ps (limit 60), port skew within bounds | E2 on R5, cecbad3 |
| Static IR drop 3% per rail                      | 1.66% VDD, 1.64% VSS (signoff ir check), power 53.7 mW | E2 on R5, cecbad3 |
| DRC and LVS                                     | DRC: no class beyond a stock block's (0 violations, 27,417 stock markers); LVS: 0 shorts, 0 opens of 86,508 nets | E2 on R5, cecbad3 |
| Sign-off, full (`make signoff`)                 | SIGNOFF FAIL: 22 checks pass; routing, DRC, LVS, slack, electrical and IR fail | R3, 0d1d956 |
| Sign-off, layout and timing checks              | placement, grid, macros, routing, DRC, LVS, IR, power, parasitics, corners, clocks pass; slack and electrical (slew) fail | E2 on R5, cecbad3 |
| Rule reports (tracks, clock layers, padding)    | reserved tracks 0 misses, padding 0 misses on 24,360 instances; clock layers 155 segments (57.7 um) off M5 to M7 (miss; 42 before the ECO round) | E2 on R5, cecbad3 |
| Outline 3:2 at 52% starting utilization         | 213.03 x 142.02 um (die_area_um2 30,254.5, goal at most 30,255, signoff goals item passes) | E2 on R5, cecbad3 |
| About 48,000 cells                              | 82,681 synthesized (see sizing below)         | R6, dead408            |
| Global routing without overflow                 | 0 at the platform's 0.25 derate on every layer (usage 35.6%) | R6, 33d4af1 |
| Detailed routing without violations             | 0 after five passes, 1 h 31 min at 12 threads (34,586 after the first) | R6, 0f6e637 |
| Clock layer rule, current flow                  | 63 segments and vias (40.8 um) off M5 to M7 on the routed layout before the ECO (miss) | R6, 0f6e637 |

## Closed and open

Closed: the specification and review tables (`doc/`), the two protocol
models (`make model`), the reference model and the self-checking testbench
(12 runs, all passing; 100% of lines and branches, checked by signoff's
coverage check in CI; 28 of 30 drawn mutants caught on the default draw and 26 of 30 on a second draw, bar 26), the
rendezvous state proof (`make formal`), the constraints for func and shift,
synthesis, scan insertion (16 chains), floorplan in the frozen outline,
power grid, the rule script, placement with func WNS within 5% of the
period at SS, and the early constraint check (`signoff run --early`). The
clock tree stage balances the gated branches, the repair stage buffers `scan_en` by location and every
signal port, global routing at the calibrated derates ends without
overflow, the repair on the global routes closes setup and hold there, and
detailed routing converges to zero violations without a pass cap. On the
routed layout of the current flow DRC, LVS, IR, routing and signoff's clock
check pass (E2). The hand-off views (`make
views`: GDS, LEF abstract with the reserved tracks open, Liberty at SS and
FF, netlists, SPEF, stand-alone SDCs) and their check (`make check-views`,
on E2's layout: every port group of the models within 0.01 ps of the block)
are built; the integration notes follow the block as built.
The project's own checks (scan shift through all 16 chains, the four-state
reset simulation, the clock report, the rule reports, the floorplan check
and the view check) each fail their bad case in `tests/cases/`.

Open:

- Timing after one ECO round (E2): setup -4.9 ps at one grant-loop
  endpoint, hold -7.4 ps at FF into 30 SRAM write-data pins (from the clock
  cell moves that the ECO no longer makes), five slew pins on one net
  behind `test_mode` (the ECO now repairs it; not yet run). A second ECO
  round was not run; one round costs about an hour of routing.
- Clock layer rule: 63 misses on R6's routed layout, 42 on R5's, 155 after
  E2. Most lie within 1 um of an M5 strap pair, but keeping clock cell pins
  0.4 um clear of the pairs (clock stage, 288 cells moved in R6) did not
  reduce them, so the cause is only partly known (run record R6). Three
  shapes at the `clk` port (an M4 jog of 0.12 um where the router leaves
  the M5 pin) have no cure yet.
- Run R6 (`make signoff` from a clean checkout of the current flow) was
  stopped in its ECO stage at the session's end; no full sign-off run
  exists on the current flow, and `runs/signoff.csv` holds run R3's. Its
  routed layout holds setup (+25.2 ps) and misses hold at FF by 4.6 ps
  before the ECO.
- Run time: a full `make signoff` is estimated at about 6 h 50 min on this
  machine from run R6's stage times, taken while other runs shared it
  (synthesis 23 min, global placement 16, repair 23, global route 17, route
  repair 28, detailed route about 2 h, ECO about 1 h 20, sign-off about
  1 h, own scripts and views about 20 min), over the six hours aimed at; the
  detailed router and the ECO's two full routing passes are most of it.
- The crowding over the centre of the context table is smaller but not
  gone: the arbiter's gathering of ready bits and broadcast of grants and
  the E1 read of the event path (finding R9 of the design review), with the
  broadcast of the status context number's low bits. The grant loop (27
  cells on the worst path of E2) holds the last setup miss.
- The twelve bench runs take 30 to 60 s of simulation together, over the
  40 s that signoff allows for them when the machine is loaded.
- CI time: the last landing took 44 minutes. The bench branch (signoff's
  mutants alone 26 to 32 minutes) and the placement branch (synthesis 17 to
  23 minutes, global placement 13 to 16) each stand near 40 minutes, past
  the aim of 30.
- The hand-off views are built from E2's layout (run R5 after one ECO
  round, not signed off) and `make check-views` passes on them (53 items;
  reset hold has no timed path in block or model), with both bad views
  failing as they must; no view comes from a signed-off layout yet. Their
  Liberty output arcs are shifted to the block's arrival at the 10 fF port
  load, and the models carry no OCV derate (see the integration notes).
- Release 1.0 is not made, because nothing is signed off.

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
| `make ci`               | The landing checks, run by `.ci/run`: bench, coverage and mutants under signoff, the proof, the flow through placement, `signoff --early`, the floorplan and scan check and the self-tests of the project's own checks |
| `make bench`            | signoff's lock, design and bench checks                           |
| `make place`            | synthesis, floorplan, power grid, global and detailed placement   |
| `make report`           | placed timing in both modes, budgeted paths, picture              |
| `make cts`, `make repair`, `make route_global`, `make route_repair` | clock tree with branch balance, repair after the tree, global routing, repair on the routes |
| `make route`, `make eco`, `make final` | detailed routing without a pass cap under `ROUTE_TIME_LIMIT`; repair on the routed layout with extracted parasitics and routing of the touched nets (`flow/sched/eco_route.tcl` with `ECO_ROUTE_ONLY=1` routes again from the stage's saved placement); fill, final database, GDS and SPEF |
| `make views`, `make check-views` | hand-off views from the final database (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC) and their check against the layout |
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
