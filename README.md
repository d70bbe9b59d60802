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

![Routed layout](runs/r5_route.png)

The picture shows the routed layout of run R3 (`runs/r3_signoff.rst`):
the window cache pairs on the west side, the strip buffer stacks on the
east side, logic between them, and the clock muxes at the clock pins in
the middle of the south edge.

**The design is not signed off.** The whole sign-off run R3 ended with
`SIGNOFF FAIL`, with the misses listed in `signoff/pending` and below.
Since R3 the RTL has changed in three places: the fill budget decides on
the tiles that a block allocates (`runs/b10_fill_budget_phase.rst`), every
strip buffer macro input is registered at the macro's pins, and the clock
muxes' output stage is `sg13g2_mux2_2`. The flow has changed in its tree
and ECO stages (trials R4, T1 and T2 in `runs/runs.rst`). No sign-off has
run on this RTL and flow, so the figures in the table are R3's unless a
row says otherwise.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV derates and 3%
setup uncertainty, from the run named in the table. Runs are listed in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload run | at least 130 Mpixel/s | 151.3 Mpixel/s | B8, R3 |
| Cells, synthesized netlist | about 62,000 logic cells planned | 127,765 cells from synthesis with the ABC buffers, 61,569 logic cells after the floorplan removes 66,186 buffers, 15,324 flip-flops (strip input registers, before the fill budget change) | T1 |
| Outline | 1.6:1, 52% starting utilization | core 2873.3 x 1795.5 um, 51.9% | R3, 370f7f3 |
| Bench | all pass, 12 runs at most, 40 s in all | 15 cases in 7 runs pass; 67 to 75 s in all on a loaded machine | B9, R3 |
| Coverage, lines and branches | 90% | 99.6% and 99.3%, in CI | C2, R3 |
| Mutants caught | 85% over all modules | 26 of 30, 20 of 20 in control logic | M6, R3 |
| Equivalence, RTL against layout | proved | pass (equiv, rtl) | R3, 370f7f3 |
| Gate-level bench on the routed netlist | all pass | pass | R3, 370f7f3 |
| Setup, func_120 and func_100, slow | no miss | -3.55 ns on 19 endpoints (func_120), -1.93 ns on 4 (func_100) | R3, 370f7f3 |
| Hold, every mode | no miss | met | R3, 370f7f3 |
| Slew, capacitance, fanout | Liberty and SDC limits | 112 slew, 90 capacitance and 1 fanout misses | R3, 370f7f3 |
| Insertion delay, proc / pix / fab, slow | 3.0 / 2.7 / 2.7 ns | 3.200 / 2.244 / 2.482 ns | R3, 370f7f3 |
| Skew, proc / pix / fab, slow | 0.6 / 0.5 / 0.5 ns | 0.625 / 0.092 / 0.184 ns | R3, 370f7f3 |
| Port skew, every mode | 0.6 ns | met | R3, 370f7f3 |
| Global route overflow | 0 | 0 | R3, 370f7f3 |
| Antennas, LVS | clean | clean | R3, 370f7f3 |
| Routing check | clean | 19,306 markers on the ECO route (Min_Area on Metal2 to Metal4, 4 Metal2 spacing) | R3, 370f7f3 |
| Static IR drop | 3% of 1.2 V | passes | R3, 370f7f3 |
| DRC (kit deck, main rules) | no marker | 2 (M2.b) | R3, 370f7f3 |
| Crossings, structure | every crossing listed | pass | R3, 370f7f3 |

The throughput is bound by the fill writes into the window cache, not by
the AXI port. Scattered vectors are held to a fill budget per strip, so
that the panel is never blanked (`runs/b7_fill_budget.rst`).

## What is closed and what is open

Closed: the specification and interface documents, the reference model,
the RTL of every unit at full size with `LANES = 2`, frozen at commit 693682e and changed since
in three places for the findings of R3 (`runs/rtl_freeze.rst`); the self-checking testbench, fifteen
cases in seven runs; the Murphi models of the window cache; the clock mux
switch simulation, the four-state reset run and the reset domain check;
the constraints of all three modes; and the flow from synthesis to GDS
with scan chains, cloned clock gates in the trees, routing, antenna
repair, an engineering change on the extracted wires and fill. `make
signoff` has run to GDS and a whole verdict in all three modes (R3), and
hold, port skew and the tree check pass in every mode there.

Open, each in `signoff/pending` with its figure and cause:

- Sign-off of the current RTL and flow: not run. Trial T1 (new strip
  registers, placement to global route) reached -0.121 ns of setup
  after the global-route repair, against R3's -1.81 ns before repair.
- The fill budget still fetches 1 to 3 smooth blocks co-located in the
  whole_100 frame at phases 64 to 192, and 2 to 16 in its second frame,
  where a strip needs more tiles than the fill writes can carry
  (`runs/b10_fill_budget_phase.rst`).
- The clock switch simulation on R4's routed netlist with its extracted
  delays (`make clock-switch`) fails: the tree stage had put 40 delay
  buffers between `proc_clk_120` and the proc mux flip-flops, about half
  a period at the slow corner, which gave a 923 ps high pulse, and the
  mux path's duty-cycle distortion leaves low pulses 30 to 60 ps under
  the half period at both corners. The tree stage now removes those
  delay buffers; no routed database has been built with that change.

- Setup (-3.55 ns), slew and capacitance on the strip buffer's write
  address and data into the east macros (R3). The ECO's `repair_design`
  read no wire on the nets that it made and drove long wires with the
  smallest buffer, behind delay cells from the tree stage's hold repair.
  A second repair on placement parasitics took the miss to -2.04 ns on
  extracted wires in the trial R4 (`runs/r4_eco_sessions.rst`), which
  the committed flow now runs; sign-off has not been run on it.
- The routing check and DRC on R3's ECO route: shorts and unpatched via
  pads that the router's last pass did not report. R3's ECO ran global
  and detailed routing in one session and saved after extraction. In R4,
  with the ECO route in sessions of their own and saved before
  extraction, six windows at R3's markers are clean; the whole die has
  not been checked there.
- The fab register tree's root drives 32 buffers, because the tree
  builder buffers no H-tree level shorter than the buffer distance of
  400 um.
- One register clock pin at 251 ps of slew against 150 ps at the typical
  corner.
- proc insertion delay (3.200 ns against 3.0) and skew (0.625 ns against
  0.6). Three tree designs were tried (CT1, CT2 with its variants, CT3),
  and two ways of joining the macro clock pins (R3). The registers alone
  reach 3.184 ns, so the miss is the tree's depth.
- The bench takes 67 to 75 s in all (R3 and CI, on a loaded machine)
  against the 40 s that keeps gate-level simulation and mutants short.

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
grt, route, eco, eco_scan, eco_grt, eco_route, final, then the GDS
merge), and
runs `signoff run signoff/mcfi.toml` beside the own checks: clock
insertion and skew, utilization and pin sides, the scan shift simulation,
and the four-state run and the clock mux switch simulation on the routed
netlist. Each stage saves `build/mcfi/STAGE.odb` and can be made alone
(`make cts`, `make route`). The engineering change is part of the chain:
`eco` repairs the routed design on its extracted wires in func_120,
`eco_scan` balances the three trees on scan_clk and repairs hold in
scan_shift, and `eco_grt` and `eco_route` route the whole design again,
each in a session of its own. `make picture`
draws the routed layout. `make signoff` took about four hours from a
clean checkout at eight threads (R3), most of it in the two detailed
routes.

The DRC of sign-off runs the kit's main rules only (`extra_rules = false`
in `signoff/mcfi.toml`), as a release of a design of over 10,000 cells
does, because each part of the extra rules runs on one core for over an
hour on this die.

Other targets:

- `make clock-switch` runs the switch simulation on the RTL and on the
  routed netlist with its extracted delays at both corners, and `make
  clock-switch-report RUN=R5` writes its result tables into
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
