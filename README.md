# Fernbird-MCFI

Fernbird-MCFI (level `mcfi`) is the motion-compensated frame interpolator
of a 120 Hz TV scaler SoC, in IHP SG13G2. It takes one motion vector per
8x8 block from a 64-bit stream, fetches the previous and next film frames
over a 128-bit AXI4 read port into a window cache of four two-port SRAMs,
interpolates both predictions at quarter-pel with eight CSD filters,
blends them and sends the frame in raster order through a strip buffer of
six SRAMs as YCbCr 4:2:2 pixel pairs. Three asynchronous clock domains
(proc, pix, fab) sit behind glitch-free muxes. The design is flat: one
level, so there is no flat-timing script across levels, and sign-off
times the whole layout at once.

![Routed layout](runs/r9_route.png)

The picture shows the routed layout of run R9 (`runs/r9_closure.rst`):
the window cache pairs on the west side, the strip buffer stacks on the
east side, logic between them, and the clock muxes at the clock pins in
the middle of the south edge. `runs/r9_placement.png`,
`runs/r9_clock_trees.png` and `runs/r9_congestion.png` show the
placement by unit, the three clock trees and the global-route congestion
of the same run.

**`signoff` passes; two of the project's own targets are still
missed.** Run R9 (`make signoff` from a clean checkout of commit 3daa51f
at eight threads, brought to commit b6fe8d9 at its route stage, which ran
from there at 14 threads) passed every check of the design: setup
(+0.180 ns), hold, slew, capacitance, fanout, clock slew, port skew,
antennas, routing, DRC, LVS, equivalence, the gate-level bench, IR drop
and the rest. Its first verdict was `SIGNOFF FAIL` only because three
rows of `signoff/pending` (setup, capacitance and clock slew) had nothing
left under them, and the record held R6's figures. With those rows
removed (commit c84bb43), `signoff run signoff/mcfi.toml --record` on
R9's build ended `SIGNOFF PASS mcfi: 29 passed`, and `runs/signoff.csv`
holds its figures. Of the own checks, the proc insertion delay (3.143 ns
against 3.0) fails and the others pass. The switch simulation on the
routed netlist shows low pulses 29 to 70 ps under the half period, from
the mux path's duty-cycle distortion. Both stay in `signoff/pending`, so
the block is not signed off as a whole. Version 1.0 has not been
released, and no uninterrupted `make signoff` has run on the final flow.

R9 closed the three classes that R8 had left. The clock gate copies now
drive registers within 400 um of each other, which removed the leaf that
joined registers 440 um apart (169.95 ps in R8, 103.9 ps worst in R9).
The ECO leaves the nets that only antenna diodes take over eight loads,
so it no longer inserts buffers that it times without wires (R8's setup
miss), and it sizes up, after its hold repair, the drivers of the slew
and capacitance misses that its design repair cannot see on extracted
wires. Setup was +0.176 ns on the extracted wires before the ECO and
+0.175 ns after its one round.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV derates and 3%
setup uncertainty, from the run that the table names: R9 (commit 3daa51f,
b6fe8d9 from the route stage) or R5 (commit a6916fa). Runs are listed in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | at least 130 Mpixel/s | 155.6 Mpixel/s | R9 |
| Cells, synthesized netlist | about 62,000 logic cells planned | 127,767 cells from synthesis with the ABC buffers, 66,149 buffers removed at the floorplan, 61,606 logic cells without buffers and ties (sign-off size check, at most 96,000), 15,358 registers | R5 |
| Outline | die area 5.20 to 5.27 mm2 | core 2873.3 x 1795.5 um, die 5.2608 mm2, 52.4% starting utilization | R5 |
| Bench | all pass, 12 runs at most, 40 s in all | 15 cases in 7 runs pass, 63 s | R9 |
| Coverage, lines and branches | 90% | 99.6% and 99.3%, in CI | R5 |
| Mutants caught | 85% over all modules | 27 of 30 and one proved equivalent, 20 of 20 in control logic; the three others killed or proved by the own proofs and the switch simulation | R5 |
| Equivalence, RTL against layout | proved | pass (equiv, rtl) | R9 |
| Gate-level bench on the routed netlist | all pass | pass | R9 |
| Setup, func_120 and func_100, slow | no miss | +0.180 ns in func_120, +1.092 ns in func_100 | R9 |
| Hold, every mode | no miss | met; worst +0.028 ns in every mode at the fast corner, +0.183 ns at the slow corner | R9 |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst capacitance 291.9 fF against 300 fF | R9 |
| Clock slew | 150 ps at the typical corner | met, worst 103.9 ps | R9 |
| Insertion delay, proc / pix / fab, slow | 3.0 / 2.7 / 2.7 ns | 3.143 / 2.038 / 2.540 ns (own check) | R9 |
| Skew, proc / pix / fab, slow | 0.6 / 0.5 / 0.5 ns | 0.588 / 0.095 / 0.369 ns (own check) | R9 |
| Port skew, every mode | 0.5 ns, scan_clk 0.6 ns | met, worst 0.381 ns (scan_clk) | R9 |
| Global route overflow | 0 | 0 | R9 |
| Antennas | clean | clean | R9 |
| LVS | clean | clean | R9 |
| Routing check | clean | clean | R9 |
| Static IR drop | 3% of 1.2 V | 0.14% | R9 |
| DRC (kit deck, main rules) | no marker | none | R9 |
| Crossings, structure | every crossing listed | pass | R9 |
| Power, workload run at the typical corner | | 76.5 mW | R9 |
| Switch simulation, routed netlist | no pulse under the half period, switches within 8 cycles | switches within 5.32 cycles; low pulses 29 to 70 ps under the half period | R9 |
| Hand-off views against the routed design | within 10 ps or 0.5% | pass in all three modes at three corners, largest difference 10.7 ps | R9 |

The throughput is bound by the fill writes into the window cache, not by
the AXI port. Scattered vectors are held to a fill budget per strip, so
that the panel is never blanked (`runs/b7_fill_budget.rst`).

## What is closed and what is open

Closed: the specification and interface documents, the reference model,
the RTL of every unit at full size with `LANES = 2`, frozen at commit
693682e and changed since in three places for the findings of R3
(`runs/rtl_freeze.rst`); the self-checking testbench, fifteen cases in
seven runs; the Murphi models of the window cache; the clock mux switch
simulation on the RTL and on the routed netlist, with its report
(`doc/clock_switch.rst`); the four-state reset run and the reset domain
check; the mutant proofs; the constraints of all three modes; the flow
from synthesis to GDS with scan chains, cloned clock gates in the trees,
routing, antenna repair, an engineering change on the extracted wires
and fill; the hand-off views and their readback check (`make views`,
`make check-views`); and the integration notes (`doc/integration.rst`).
Every check of `signoff` on the design passes in R9.

Open, each in `signoff/pending` with its figure and cause:

- proc insertion delay, 3.143 ns against 3.0 in R9 (own check; 3.135 ns
  in R6 and R8), from the strip macros' pin registers and clock pins at
  the end of leaves without an H-tree branch near the east channels.
- The clock switch simulation on R9's routed netlist: every switch keeps
  its order and length, but the mux path shortens the low pulses by 29
  to 70 ps against the half period. Its OR gate and test mux fall 49 and
  46 ps slower than they rise at the slow corner. The sources toggle on
  whole picoseconds, so a netlist passes this check only if its mux
  path's rise and fall delays differ by at most 1 ps at both corners. A
  mux of paired inverting stages would cancel most of the distortion, but
  needs an RTL change.
- The fill budget still fetches 1 to 3 smooth blocks co-located in the
  whole_100 frame at phases 64 to 192, and 2 to 16 in its second frame
  (`runs/b10_fill_budget_phase.rst`).
- Release 1.0, with the views committed and their `[[rebuilt]]` entries
  switched on, has not been made.
- The bench takes 63 s in all against the 40 s that keeps gate-level
  simulation and mutants short (sign-off notes it; not worked on).

The synthesized size is about twice the plan's estimate of 32,000 cells,
within the specification's limit; two thirds of the area is flip-flops
(`runs/s1_first_synthesis.rst`).

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off
command of this workplace, which judges the design and is not part of the
repository), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog and Python 3. The IHP
SG13G2 kit is read from `$PDK_ROOT`. `rumur` (Debian package) is needed
for `make model` only.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/mcfi.toml --only lock,design,bench,mutants,coverage`,
the clock mux switch simulation, the four-state run, the reset domain
check, the flow through global placement and scan stitching with its
constraint, floorplan and `signoff --early` checks, the scan shift
simulation on the stitched database, and the floorplan check's own
failure test. It takes about 20 minutes on 15 cores.

`make signoff` builds the layout from synthesis to GDS (stages floorplan,
macros, pins, scan_replace, pdn, global_place, scan_stitch, place, cts,
scan_hold, grt, route, final, then the GDS merge), and runs `signoff run
signoff/mcfi.toml` beside the own checks: clock insertion and skew,
utilization and pin sides, the scan shift simulation, and the four-state
run and the clock mux switch simulation on the routed netlist. Each stage
saves `build/mcfi/STAGE.odb` and can be made alone (`make cts`, `make
route`). `scan_hold` balances the three trees on scan_clk and repairs hold
in scan_shift on the built trees, ahead of the routes. The engineering
change runs inside the `route` stage's session: after the detailed route
it repairs on the extracted wires in func_120, takes the wires off only
the nets that the repair changed and routes those again, in up to three
rounds while a miss remains, the last of which sizes cells only for
setup. Each round leaves the nets that only antenna diodes take over
eight loads, and sizes up the drivers of the slew and capacitance misses
that its design repair leaves on the extracted wires (`flow/route.tcl`,
`flow/common.tcl`). `make picture` draws the routed layout. In run
R9, `make signoff` took about 25 minutes to the global route at eight
threads, and from the route stage at 14 threads 24 minutes of detailed
routing, 36 minutes for its one ECO round (8 minutes of routing and three
antenna rounds), a few minutes for the final stage and GDS, and 26 minutes
of sign-off.

The DRC of sign-off runs the kit's main rules only (`extra_rules = false`
in `signoff/mcfi.toml`), as a release of a design of over 10,000 cells
does, because each part of the extra rules runs on one core for over an
hour on this die.

Other targets:

- `make clock-switch` runs the switch simulation on the RTL and on the
  routed netlist with its extracted delays at both corners, and `make
  clock-switch-report RUN=R9` writes its result tables into
  `doc/clock_switch.rst`.
- `make views` writes the hand-off views of the routed database into
  `build/views/` (GDS, DEF, abstract LEF, netlists, SPEF, the SDC and the
  Liberty model of each mode and corner, the scan chains), and `make
  check-views` reads the LEF and Liberty back into a wrapper and compares
  every port's timing with the routed design; `views/README.rst`
  describes them.
- `make integration-tables` writes the pin, supply and clock tables of
  `doc/integration.rst` from a routed database.
- `make pictures` draws the placement by unit, the clock trees, the
  congestion and the route of a run.
- `make mutant-proofs` (in CI), `make check-clocks`, `make report-place`
  (timing, congestion and a picture of a stage), `make model` (Murphi
  models) and `make function` (sign-off of the sources).

## Documents

- `doc/specification.rst`: the specification, with derived rates and sizes.
- `doc/interface.rst`: ports, packets, registers, resets and ordering.
- `doc/microarchitecture.rst`: units, instance names and interfaces.
- `doc/integration.rst`: what the SoC top provides and can rely on, with
  pins, supplies, insertion delays, port budgets and known limitations.
- `doc/clock_switch.rst`: the clock mux switch simulation, its results
  and the rules that the SoC must keep.
- `views/README.rst`: the hand-off views and how they are checked.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/window_cache_models.rst`: the Murphi models and what they decided.
- `doc/units/`: notes on each unit.
- `tests/README.rst`: the testbench runs.
- `runs/`: the run table and run records.
