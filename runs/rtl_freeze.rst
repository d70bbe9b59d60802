RTL freeze
==========

The RTL is frozen at commit 693682e, the merge of the strip fill budget.
Apart from the one change below, no file in ``rtl/`` has changed after
it, and every layout run from CT3 on is built from it. After the freeze an
RTL change needs a reason from a report, a review finding or a failing
test, given in its commit message, and a change of function needs the
layout rebuilt from synthesis.

The function checks on the frozen RTL, runs B8, M6 and C2
(``b8_bench_grouping.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 15 cases in 7 runs, all pass, 55.6 s in all against the 40 s aim
   * - Throughput, workload run
     - 151.3 Mpixel/s (bar 130)
   * - Mutants
     - 26 of 30 over all modules, 20 of 20 in control logic
   * - Coverage
     - 99.6% of lines, 99.3% of branches (bar 90%)

CI runs the coverage check from the freeze on (``make function``).

One change followed the freeze. Commit ede6e57 rewrote the tile count of
``mcfi_fetch_vector`` over a flat vector, because the four-state
simulation (Icarus) could not elaborate the earlier text. The logic is
the same: the bench gives the same figure and the four-state run passes.
Run R2 is built from the netlist of the earlier text.

Changes after the freeze
------------------------

Three RTL changes followed the first sign-off runs, each for a finding of
those runs, and the flow is rebuilt from synthesis on them. The fill
budget decides on the tiles that a block allocates (commit b198e1e, run
B10). The strip buffer macros' inputs are registered at their pins, and
the clock muxes' output stage is ``sg13g2_mux2_2`` (commit a394d74, trial
T1). The outline stays the one frozen here, now given in the settings
rather than derived from each synthesis; the merged RTL starts at 52.4%
utilization in it (CI rehearsal on commit 1ca6481).

A fourth change followed the switch simulation on R9's routed netlist,
which shortened every low pulse at the mux outputs by 69 to 70 ps at the
slow corner. The gating, OR and test mux cells of the clock muxes are now
pairs of NAND2 stages, and the fab test mux takes the same test stages
(commit 8913991, trial T16, ``t16_clock_mux_distortion.rst``). The logic
of every mux is unchanged; the RTL switch simulation and the four-state
run pass on it, and the flow is rebuilt from synthesis (run R10).

A fifth change followed the setup paths of runs R9, R11 and R12, whose
worst path was always the strip buffer's bank arbitration. In R12 it ran
from ``u_strip.u_writer.write_index[0]`` through 3.4 ns of index compare
and request logic, then through 3.3 ns of buffered wire to
``u_strip.u_bank_2_lo.pin_addr[5]`` at the east edge, and missed by
0.194 ns on the extracted wires. The strip writer and reader now load
their requests into a register a cycle ahead (commit ae67da2). Each
request is the same function as before, taken of the values that the
position, frame and partner registers hold after the next edge, so the
arbitration, the address select and the macro wrappers' clock gate
enables start from registers. The compares now end in the request
registers beside the writer and reader. The change adds two flip-flops
and leaves the strip buffer's behaviour at its ports unchanged: the bench
passes all 15 cases with the same 155.6 Mpixel/s in the workload run, the
mutant proofs pass, and the flow is rebuilt from synthesis (run R13).
``make strip-equivalence`` proves by k-induction, with ``test_mode`` at 0
and from any input sequence after reset, that the strip buffer's outputs,
the pins of its six macros and its capture enables are the same in every
cycle as those of the strip buffer before the change (commit 2e4eb70). The
check fails, as it should, on two variants of the writer that each take
one next-edge value at its present value. The macros are cut, with both
copies given the same read data, and scan mode is not covered.

Release 1.2 changes the RTL in three places and is laid out again from
synthesis (run R18). The output ``axi_error`` and its flip-flop in the AXI
master report a read beat taken with SLVERR or DECERR; the change was
first made as an engineering change on release 1.1's database (trials E4
to E12, ``e4_axi_error_eco.rst``) and now stands in the sources. The hit
check drops a block of an earlier frame that is still in the vector
pipeline or under check when the next frame starts, and commits no check
of an earlier frame (case ``late_scattered``, which failed before with
block (0, 0) of the frame after a late frame shown from its own vector).
The fill budget charges an expensive block, one of more than 16 misses
or one whose windows continue neither of the two blocks before it, 10
tiles more than it allocates (case ``narrow_scattered``, which sent 508
blank pairs before at ``B = 101``; run B11, ``b11_fill_budget_width.rst``).
The window cache's residency assertion now holds in test mode too, since
a scan capture loads arbitrary state; the assertion is not synthesized,
and the netlist is byte for byte the one before (case ``scan_capture``,
run B12, ``b12_scan_capture.rst``).

Version 1.2 changes the fill budget once more before it is laid out (run
R20). A check is charged the surcharge of 10 tiles when it allocates an
entry that one of the four blocks committed before it in the frame
covers, with its own windows or its co-located ones, in place of every
expensive block that keeps its own vector. The tags unit keeps the window
decode of those four blocks (128 flip-flops and a valid bit each) and
flags the allocation; the budget registers the flag beside the tile
count (commit 8cc1bde, case ``mixed_pan``, which sent 640 blank pairs
before at ``B = 146``; run B13, ``b13_fill_budget_waits.rst``).

Version 1.2 changes the RTL twice more (commit a475acd, not yet laid out
to the end; run R21 stopped in its route stage). The video output's
``frame_event`` register is reset by ``pix_proc_rst_n``, as the frame
parity is, so that a frame start event at the edge where a proc reset
leaves the pix side is missed by both parities; before, the event reached
the strip reader's parity alone, and every frame after the reset was
blank (cases ``release_event`` and ``release_event_100``). The fill
budget's second headroom starts 10 tiles lower, so an expensive block
keeps its own vector only when one surcharge is also left (run B14,
``b14_fill_budget_surcharge.rst``).
