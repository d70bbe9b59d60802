# Fernbird-MCFI

Fernbird-MCFI (level `mcfi`) is the motion-compensated frame interpolator
of a 120 Hz TV scaler SoC, in IHP SG13G2. It takes one motion vector per
8x8 block from a 64-bit stream, fetches the previous and next film frames
over a 128-bit AXI4 read port into a window cache of four two-port SRAMs,
interpolates both predictions at quarter-pel with eight CSD filters,
blends them and sends the frame in raster order through a strip buffer of
six SRAMs as YCbCr 4:2:2 pixel pairs. Three asynchronous clock domains
(proc, pix, fab) sit behind glitch-free muxes. The design is flat: one
level, so there is no timing across levels to check.

![Placed layout](runs/place.png)

The picture shows placement run P6 (`runs/p6_channel_blockages.rst`):
the window cache pairs on the west side, the strip buffer stacks on the
east side, logic between them.

## Targets and results

Figures at the slow corner (1.08 V, 125 C) with 5% OCV derates and 3%
setup uncertainty, from the run named in the table. Runs are listed in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, workload run | at least 130 Mpixel/s | 150.0 Mpixel/s | B7, aea2a44 |
| Cells, synthesized netlist | about 32,000 planned, ceiling 64,000 | 60,342 logic cells and 14,856 flip-flops, plus 65,559 ABC buffers that the floorplan removes | P5, 3532f38 |
| proc_clk_120 setup slack after placement | no worse than -0.42 ns | +0.08 ns, TNS 0 | P6, 4a1b0ce |
| Outline | 1.6:1, 52% starting utilization | die 2887.2 x 1814.4 um, core 2867.0 x 1791.7 um, 52.0% | P5, 3532f38 |
| Bench runs | all pass, under 40 s | 12 of 12 pass, 46 s in all on a loaded machine (the longest run 8.8 s) | B5, 8ffed5f |
| Coverage, lines and branches | 90% | passed (not yet part of CI) | C1, 3532f38 |
| Global route overflow after placement | 0 before detailed routing | 0 | P6, 4a1b0ce |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 20 of 20 | M3, 8ffed5f |
| Insertion delay, proc / pix / fab, slow corner | 3.0 / 2.7 / 2.7 ns | 4.28 / 2.48 / 2.67 ns | CT1, 67a86f8 |
| Skew, proc / pix / fab, slow corner | 0.6 / 0.5 / 0.5 ns | 1.77 / 0.84 / 1.01 ns | CT1, 67a86f8 |
| Setup and hold after the tree, slow / fast | no violation | +0.245 / +0.046 ns | CT1, 67a86f8 |
| IR drop, DRC, LVS | see limits | not run yet | |

## What is closed and what is open

Closed: the specification and interface documents, the reference model,
the RTL of every unit at full size with `LANES = 2`, the self-checking
testbench (twelve runs), the Murphi models of the window cache, the clock
mux switch simulation, the four-state reset run, the reset domain check, the constraints of all
three modes, and the flow through detailed placement on the designed
floorplan with scan chains stitched, and the scan shift simulation
through all eight chains.

Open: a clock tree within its insertion and skew limits (the first one,
run CT1, misses five of six entries), routing, GDS and a whole sign-off run in every
mode, the insertion delay and skew measurement, coverage in CI (it passes,
run C1) and RTL freeze. The twelve bench runs took 46 s together on a
loaded machine, more than the 40 s that keeps the gate-level simulation and
the mutants check short, although each run is far below it. The design is
not signed off. No whole sign-off
run has been made yet, so `signoff/pending` does not list its misses yet.
The synthesized size is about twice the plan's estimate of 32,000 cells,
within the specification's ceiling; two thirds of the area is flip-flops
(`runs/s1_first_synthesis.rst`).

## Using the repository

The project needs these tools on the PATH: `signoff` (the sign-off
command of this workplace, which judges the design and is not part of the
repository), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. The IHP SG13G2 kit
is read from `$PDK_ROOT`. `rumur` (Debian package) is needed for
`make model` only.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/mcfi.toml --only lock,design,bench,mutants`,
the clock mux switch simulation, the four-state run, the reset domain
check, the flow through
global placement and scan stitching with its constraint, floorplan and
`signoff --early` checks, the scan shift simulation on the stitched
database, and the floorplan check's own failure test. It takes about 15
minutes on 15 cores.

Other targets: `make scan-shift`, `make cts`, `make check-clocks`, `make synth`, `make place` (through detailed placement),
`make report-place` (timing, congestion and a picture), `make model`
(Murphi models), `make function` (sign-off of the sources).

## Documents

- `doc/specification.rst`: the specification, with derived rates and sizes.
- `doc/interface.rst`: ports, packets, registers, resets and ordering.
- `doc/microarchitecture.rst`: units, instance names and interfaces.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/window_cache_models.rst`: the Murphi models and what they decided.
- `doc/units/`: notes on each unit.
- `tests/README.rst`: the testbench runs.
- `runs/`: the run table and run records.
