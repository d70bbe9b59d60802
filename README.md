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

![Routed layout](runs/r20_route.png)

The picture shows the routed layout of run R20 (`runs/r20_release.rst`):
the window cache pairs on the west side, the strip buffer stacks on the
east side, logic between them, and the clock muxes at the clock pins in
the middle of the south edge. `runs/r20_placement.png`,
`runs/r20_clock_trees.png` and `runs/r20_congestion.png` show the
placement by unit, the three clock trees and the global-route congestion
of the same run.

**Version 1.2 is laid out in run R20** (`runs/r20_release.rst`), `make
signoff THREADS=14` from a clean clone of commit 92fc8a0 with an empty
`build/` and an empty home folder. Over release 1.1 it adds the output
`axi_error`, which reports a read beat answered with SLVERR or DECERR,
drops the blocks of a late frame that are still in the vector pipeline
or under check when the next frame starts (case `late_scattered`), and
charges the fill budget for the read latency of every hit check that
waits for entries pinned by the four blocks checked before it, so that
narrower frames of scattered or mixed content no longer blank the panel
(cases `narrow_scattered` and `mixed_pan`,
`runs/b11_fill_budget_width.rst` and `runs/b13_fill_budget_waits.rst`).
The window cache's residency assertion is off in scan capture (case
`scan_capture`, `runs/b12_scan_capture.rst`), and `make signoff` judges
every clock tree in every mode. The RTL changes are listed in
`runs/rtl_freeze.rst`. Runs R18 and R19 of version 1.2 did not reach the
detailed route (`runs/r18_release.rst`, `runs/r19_release.rst`); their
findings (the registers placed FIRM at the strip macros' pins, the strip
macros' own clock buffers, and repairs at the global route on the global
routes' parasitics) are in the flow that R20 ran.

**The present sources are not signed off.** Commit a475acd mends two
findings on R20's version: a proc reset released so that
`pix_proc_rst_n` leaves reset at the edge of a frame start event left
every later frame blank (the video output's `frame_event` register is now
reset with the frame parity; cases `release_event` and
`release_event_100`), and the fill budget now holds back one surcharge
for expensive blocks (run B14, `make fill-budget`). The last layout with
committed views and sign-off figures is R20's, of commit 92fc8a0, and
the views, integration tables, switch report and `runs/signoff.csv` are
still R20's, which the rest of this section describes.

Sign-off of commit a7b9ae4 (`make signoff` from a clean checkout) met
setup (+0.49253 ns) and failed, outside the earlier pending items, on a
slew of 0.62 ns at window cache data input
`u_wcache.u_next_0.u_mem/A_DIN[8]` against 0.5952 ns after the route
stage's antenna rounds, on a clock-pin slew of 165.52 ps at the typical
corner against 150 ps on three pixel FIFO registers of one leaf that
the tree builder ran 552 um from its driver, and on `record`, whose
figures are R20's. The route stage now follows the antenna repair with
sizing rounds while a slew or capacitance miss remains, the tree stage
gives a leaf with far, slow clock pins a buffer beside them, and the
route stage's extraction scales only the capacitance for the slow and
fast corners, as sign-off does, so that its slews and fast hold agree
with sign-off's (`runs/r25_release.rst`). No layout with these mends
has been signed off: run R25 (`make signoff THREADS=14` of these
sources) ended its detailed route and engineering change with no routing
violation, +0.092 ns setup, +0.029 ns fast hold and no slew or
capacitance miss on its own extraction, and was stopped during its
antenna rounds, before its final stage, views and sign-off. The three items stand in `signoff/pending`
with their figures until a layout with the mends is signed off.

**Version 1.2 is not signed off.** R20's layout misses setup by
0.027 ns on one endpoint: sign-off's `slack` fails in func_120 at the slow
corner on the scan input path from `scan_in[4]` to
`u_strip.u_bank_2_lo.pin_data[63]`, whose last hold delay cell drives
181 fF with a 1.145 ns slew (item `slack` below). The route stage's
engineering change read +0.013 ns there on its own extraction, and it
repairs only negative slack. The clock mux switch simulation with the
layout delays (`own-clock-switch`) fails at the slow corner as on R16
(item `clock_switch`). R20's own clock check passes in func_120,
func_100 and scan_shift on the extracted wires (proc 2.204 to 2.734 ns,
skew 0.530 ns, at the slow corner), as do the floorplan, scan shift and
four-state checks. `make signoff`'s own `signoff run` was stopped once
the views were built, because it compares them with the views committed
before, release 1.1's, and two sign-off runs do not fit in memory; R20's
views were committed at d728b83, and `signoff run signoff/mcfi.toml
--record` on R20's build at that commit ended `SIGNOFF FAIL mcfi (not
signed off): 30 passed; failed: slack` and wrote R20's figures into
`runs/signoff.csv`. No `--release` run was made.

To rebuild release 1.1, check out b540f73 and run `make signoff
THREADS=14` with an empty `build/`; that repeats R16
(`runs/r16_channel_driver.rst`), as R17 (`runs/r17_repeat.rst`) showed
byte for byte. To rebuild release 1.0, check out ff76468 and do the
same; that repeats run R11 (`runs/r11_release.rst`). The engineering
change that first added `axi_error` on release 1.1's database runs at
commit 62c2de1 (Engineering change scripts below).

Since R16 (release 1.1) the design and flow have the strip writer's and reader's
registered bank requests (`runs/rtl_freeze.rst`, proved equivalent at
the strip buffer's ports by `make strip-equivalence`), clock wire
estimates calibrated on routed trees, global-route repair margins
measured against the extracted wires, and a tree stage that routes the
clock nets alone, moves the driver of a clock net that runs round the
strip macro column to the mouth of its channel where that shortens it,
and moves a macro clock pin only where its read path needs it, no
earlier than the tree's earliest register (trial T24,
`runs/t24_clock_routes.rst`). Since R9 the clock muxes are built from
NAND2 stages, which took the switch simulation's pulse error from 69 to
70 ps at the slow corner and 29 to 30 ps at the fast corner to 20 ps
and none (trial T16, `runs/t16_clock_mux_distortion.rst`). The ECO
repairs setup by sizing, after its hold repair, since run R10 stopped
in the setup repair's buffer removal move with a segmentation fault in
the global router (trial T18).

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV derates and 3%
setup uncertainty, from the run that the table names. The sources' rows
(throughput, bench, coverage, mutants) are from CI6, `signoff run
--only lock,design,bench,mutants,coverage` on a clean clone of commit
92fc8a0 (version 1.2's RTL), run by `.ci/run` with an empty home at
nice 10 beside the layout run R20; CI6 passed in 33 minutes. The
layout rows are R20's (commit 92fc8a0; its sign-off figures from `signoff
run --record` on its build at commit d728b83), except those that name R16
(commit e800bbd, release 1.1, its sign-off figures from commit 8b3f670),
R11 (commit 6ca0188, release 1.0) or R5 (commit a6916fa). Runs are listed in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | at least 130 Mpixel/s | 157.3 Mpixel/s | CI6 |
| Cells, synthesized netlist | about 62,000 logic cells planned | 132,063 cells from synthesis with the ABC buffers, 64,064 logic cells without buffers and ties (sign-off size check, at most 96,000), 15,561 registers | R20 |
| Outline | die area 5.20 to 5.27 mm2 | core 2873.3 x 1795.5 um, die 5.2608 mm2, 52.7% at the floorplan, 69% utilization after routing | R20 |
| Bench | all pass, 12 runs at most, 40 s in all | 24 cases in 8 runs pass, 175 s beside the layout run (sign-off notes the time) | CI6 |
| Coverage, lines and branches | 90% | 99.6% and 99.3% | CI6 |
| Mutants caught | 85% over all modules | 28 of 30 and one proved equivalent, 20 of 20 in control logic; the two survivors (fetch `row_filled` never reset, `scan_mode` inverted at a scan-out gate) are proved equivalent at the RTL ports by `make mutant-proofs` | CI6 |
| Equivalence, RTL against layout | proved | pass (equiv, rtl) | R20 |
| Gate-level bench on the routed netlist | all pass | pass (`gatesim`, 16 items) | R20 |
| Setup, func_120 and func_100, slow | no miss | **missed**: -0.027 ns in func_120 on one endpoint of 33,730 (`scan_in[4]` into a scan input, item `slack`), +1.427 ns in func_100; R16: +0.275 ns | R20 |
| Hold, every mode | no miss | met; worst +0.011 ns in every mode at the fast corner (a window cache data input) | R20 |
| Slew, capacitance, fanout | Liberty and SDC limits | met in every mode and corner (`electrical`, 28 items) | R20 |
| Clock slew | 150 ps at the typical corner | met, worst 44.5 ps | R20 |
| Insertion delay, proc / pix / fab, slow | 3.0 / 2.7 / 2.7 ns | 2.734 / 1.705 / 1.953 ns on the 120 Hz sources, 2.584 / 2.410 / 2.273 ns on scan_clk (own check, extracted wires, every mode; R16: 2.838 / 1.772 / 1.947 ns) | R20 |
| Skew, proc / pix / fab, slow | 0.6 / 0.5 / 0.5 ns | 0.530 / 0.189 / 0.264 ns in every mode (own check, extracted wires; R16: 0.558 / 0.193 / 0.241 ns) | R20 |
| Port skew, every mode | 0.5 ns, scan_clk 0.6 ns | met, worst 0.299 ns | R20 |
| Global route overflow | 0 | 0 | R20 |
| Antennas | clean | clean (no stricter-deck run on R20 or R16; R11: no marker with `make antenna-strict`) | R20 |
| LVS | clean | clean | R20 |
| Routing check | clean | clean | R20 |
| Static IR drop | 3% of 1.2 V | 0.14% on VDD, 0.11% on VSS | R20 |
| DRC (kit deck, main rules) | no marker | none | R20 |
| Crossings, structure | every crossing listed | pass | R20 |
| Power, workload run at the typical corner | | 75.1 mW | R20 |
| Switch simulation, routed netlist with layout delays | no pulse under the half period, switches within 8 cycles | fast corner passes; slow corner: every high pulse 10 ps short, restarts on the 100 Hz sources after 181 and 235 ps reset overlaps; switches within 5.41 cycles | R20 |
| Hand-off views against the routed design | within 10 ps or 0.5% | all nine modes and corners pass; largest difference +7.3 ps (slow) | R20 |
| Committed views against a rebuild | equal | equal (`rebuilt`, 37 files, at d728b83) | R20 |

The throughput is bound by the fill writes into the window cache, not by
the AXI port. Scattered vectors are held to a fill budget per strip, so
that the panel is never blanked (`runs/b7_fill_budget.rst`, at
narrower widths `runs/b11_fill_budget_width.rst`, and for every check
that waits for pinned entries `runs/b13_fill_budget_waits.rst`).

## What is closed and what is open

Closed: the specification and interface documents, the reference model,
the RTL of every unit at full size with `LANES = 2`, frozen at commit
693682e and changed since for the findings of R3, of the switch
simulation and of the strip arbitration, and for version 1.2
(`runs/rtl_freeze.rst`); the self-checking testbench, 26 cases in eight
runs; the Murphi models of the window cache; the clock mux switch
simulation on the RTL and on the routed netlist with its layout delays,
with its report (`doc/clock_switch.rst`); the four-state reset run and
the reset domain check; the mutant proofs; the strip buffer equivalence
proof; the constraints of all three modes; the flow from synthesis to GDS
with scan chains, cloned clock gates in the trees, routing, antenna
repair, an engineering change on the extracted wires and fill; the three
clock trees within their insertion delay and skew limits on the
extracted wires in every mode (R20: proc 2.204 to 2.734 ns, skew 0.530
ns, on proc_clk_120 at the slow corner; 2.054 to 2.584 ns on scan_clk);
the hand-off views, committed in `views/` from R20 and compared with each
rebuild, and their readback check (`make views`, `make check-views`);
and the integration notes (`doc/integration.rst`). Every check of
`signoff` on release 1.1's design passed in R16.

Open: version 1.2's sign-off. R20 laid out the sources before a475acd
from a clean checkout, and its views, integration tables and switch
report are committed; its `--record` run failed on `slack` (below), so
no `--release` run was made. The present sources have no signed-off
layout (R24 and R25 above, neither complete); the next step is `make
signoff THREADS=14` from a clean checkout of the head (about four hours
on 15 cores), then its views, `--record` and `--release`.

Open, each in `signoff/pending` with its figure, cause and attempts; while
any of the first five is open the block is not signed off:

- `mcfi:electrical:slew/*`: sign-off of a7b9ae4 read 0.62 ns at
  `u_wcache.u_next_0.u_mem/A_DIN[8]` against 0.5952 ns, after the
  antenna rounds; mended by the route stage's sizing rounds, whose
  extraction now reads slews as sign-off does (on R20's database the old
  scaling read them higher); not yet signed off.
- `mcfi:clocks:slew/*`: sign-off of a7b9ae4 read 165.52 ps at the
  typical corner against 150 ps on three registers of
  `clknet_4_9__leaf_pix_clk_regs`; mended by the tree stage's split of
  slow leaves, not yet signed off.
- `mcfi:record:*`: `runs/signoff.csv` holds R20's figures until a layout
  of the present sources is recorded.

- `slack`: on R20, setup -0.027 ns in func_120 at the slow corner on one
  endpoint of 33,730, the scan input path from `scan_in[4]` into
  `u_strip.u_bank_2_lo.pin_data[63]`; the route stage's extraction,
  with the capacitance alone scaled as sign-off scales it, reads
  -0.012 ns there on R20's database. The route stage's engineering
  change counts setup below 0.05 ns as a miss and sizes to that margin.
  Sign-off of a7b9ae4 met setup (+0.49253 ns); R25 reads +0.092 ns on
  its own extraction.
- `clock_switch`: on R20's routed netlist, as on R16's, every high pulse is 10 ps under
  the half period at the slow corner (R11: 20 ps), and at the slow corner
  both muxes restarted on the 100 Hz sources after overlaps of all three
  resets of only 181 and 235 ps (the integration rules ask for 150 ns).
  The fast corner passes, and every switch keeps its order and length.
  The sources toggle on whole picoseconds, so a netlist passes only if
  its mux path's rise and fall delays differ by at most 1 ps at both
  corners; the NAND2 cells differ by 11 ps over the path at the slow
  corner.
- `fill_budget`: the fill budget still fetches 3, 2 and 2 smooth blocks
  co-located in the whole_100 frame at phases 64, 128 and 192, and 2, 1
  and 3 in its second frame, none in the workload frame, within the
  figure of four a frame that `make fill-budget` holds; those strips need
  up to 1,205 tiles with every block on its own vector, more than the
  budget of 1,120 (`runs/b14_fill_budget_surcharge.rst`).
- The bench takes 175 s in all in CI6, which ran at nice 10 beside a
  layout run (80 s with 23 cases in CI1 on an unloaded machine; 58 s in
  R16's sign-off run, before the five cases of version 1.2's fixes and
  the read error flag's run), against the 40 s that keeps gate-level
  simulation and mutants short (sign-off notes it; not worked on).

`clock_insertion` stays closed: R20's proc tree runs 2.204 to 2.734 ns
with 0.530 ns of skew on its extracted wires (R16: 2.280 to 2.838 ns and
0.558 ns; release 1.0, R11: 0.713 ns).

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

It runs `signoff run signoff/mcfi.toml --only
lock,design,bench,mutants,coverage`, then the clock mux switch simulation
on the RTL, the four-state run, the reset domain check, the mutant
proofs, the strip buffer equivalence proof, the flow through global
placement and scan stitching with its constraint, floorplan and `signoff
--early` checks, the scan shift simulation on the stitched database, and
the floorplan check's own failure test. It takes about 20 minutes on 15
cores.

`make signoff` builds the design from synthesis to GDS (stages
floorplan, macros, pins, scan_replace, pdn, global_place, scan_stitch,
place, cts, scan_hold, grt, route, final, then the GDS merge), builds the
views, and runs `signoff run signoff/mcfi.toml`, which compares the
committed views with the rebuilt ones, beside the own checks on the
routed layout: insertion delay and skew of every tree in every mode on
the extracted wires (`own-clocks`: proc, pix and fab on the 120 Hz and
100 Hz sources in func_120 and func_100, and each tree on scan_clk in
scan_shift, each against its own limits), utilization and pin sides
(`own-floorplan`), the scan shift simulation (`own-scan-shift`), the
four-state run on the routed netlist (`own-four-state`), and the clock
mux switch simulation with the layout delays (`own-clock-switch`: the
RTL, its bad inputs and the routed netlist with the extracted delays of
both corners). Each stage saves `build/mcfi/STAGE.odb` and can be
made alone (`make cts`, `make route`). `scan_hold` balances the three trees on scan_clk and repairs hold
in scan_shift on the built trees, ahead of the routes. The engineering
change runs inside the `route` stage's session: after the detailed route
it repairs on the extracted wires in func_120, takes the wires off only
the nets that the repair changed and routes those again, in up to three
rounds while a miss remains, then repairs antennas once. Where the
antenna diodes leave a slew or capacitance miss, up to two sizing rounds
follow: each sizes up the missed net's driver one drive strength (or adds
an `sg13g2_buf_16` where no stronger cell is allowed), routes the changed
nets again and checks and repairs antennas again; the last extraction
comes after them. Each round repairs hold, then sizes cells
only for setup, leaves the nets that only antenna diodes take over
eight loads, and sizes up the drivers of the slew and capacitance misses
that its design repair leaves on the extracted wires (`flow/route.tcl`,
`flow/common.tcl`). The tree stage gives a leaf buffer to each group of
register or macro clock pins whose slew on placement estimates is over
0.10 ns at the slow corner, where the tree builder joined registers far
apart on one leaf (`flow/cts.tcl`). After each legalization of the global route stage,
a cell that moved over 100 um up or down goes back to a free site near
its place before, so that none crosses a macro (`flow/grt.tcl`). `make picture` draws the routed layout. In run
R11, `make signoff THREADS=14` took 37 minutes to the global route, 22
minutes of detailed routing, 29 minutes for its one ECO round (8 minutes
of routing and two antenna rounds), 3 minutes for the final stage and
GDS, 5 minutes for the views and 23 minutes of sign-off: about two hours.
In R20, version 1.2, it took 31 minutes to the scan hold stage, 59
minutes for the global route stage, 2 hours 53 minutes for the route
stage (47 minutes of detailed routing, then one ECO round: 20 minutes of
routing and four antenna rounds of about an hour and a half in all) and
11 minutes for the final stage, GDS and views. At a fixed thread count a
run repeats: R10 and R11 gave the same figures up to the detailed route,
and R20 those of an earlier attempt up to the global route. On the
machine of R22 (15 cores), synthesis to the scan hold stage took 14
minutes, the global route stage 37 and 45 minutes and the detailed route
23 minutes.

## Engineering change scripts

`eco/` holds the engineering change that first added `axi_error` on
release 1.1's routed database (`eco/README.rst`, findings EC-1 to EC-9 in
`doc/design_review.rst`, trials E4 to E12 in
`runs/e4_axi_error_eco.rst`): the patch of the sources, the ECO script,
its netlist and DEF helpers and the sign-off configuration
`eco/mcfi_axi_error.toml` with its `[frozen]` table. Release 1.2 lays the
flag out with the rest of the design from synthesis instead, so these
files are outside the build and CI. They run at commit 62c2de1, where
`make eco`, `make eco-views` and `make signoff` build and sign off the
change on release 1.1's database.

The DRC of sign-off runs the kit's main rules only (`extra_rules = false`
in `signoff/mcfi.toml`), as a release of a design of over 10,000 cells
does, because each part of the extra rules runs on one core for over an
hour on this die.

Other targets:

- `make clock-switch` runs the switch simulation on the RTL and on the
  routed netlist with its extracted delays at both corners, and `make
  clock-switch-report RUN=R11` writes its result tables into
  `doc/clock_switch.rst`. `make own-clock-mux-zero-delay` runs the
  testbench on the routed netlist without delays, which shows only its
  logic and judges no pulse; it is not part of `make signoff`.
- `make views` writes the hand-off views of the routed database into
  `build/views/` (GDS, DEF, abstract LEF, netlists, SPEF, the SDC and the
  Liberty models of each mode and corner for late and early analysis,
  the scan chains), and `make check-views` reads the LEF and Liberty back
  into a wrapper and compares every port's timing with the routed design;
  `views/README.rst` describes them. The views of R20 are committed in
  `views/`.
- `make antenna-strict` runs a stricter copy of the kit's antenna deck
  on the GDS (about 20 minutes on one core), and `make
  antenna-strict-selftest` shows it failing on a bad layout.
- `make integration-tables` writes the pin, supply, clock and mux delay
  tables of `doc/integration.rst` from a routed database, the clock
  trees on its extracted wires; `make mux-delays` writes the mux delay
  table alone.
- `make strip-equivalence` (in CI) proves that the strip buffer with
  registered bank requests behaves at its ports and macro pins as the
  strip buffer before that change.
- `make fill-budget` (in CI) counts the smooth blocks that the fill
  budget fetches co-located in the first frames of workload and
  whole_100 at phases 64, 128 and 192 with the reference model, and fails
  above the specification's figure of four a frame (it failed on the rule
  before a475acd, with 11 in whole_100's first frame at phase 192).
- `make pictures` draws the placement by unit, the clock trees, the
  congestion and the route of a run.
- `make own-clocks` measures the clock trees of the routed database on
  its extracted wires, and `make check-clocks` those of the tree stage on
  placement estimates.
- `make mutant-proofs` (in CI), `make report-place`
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
