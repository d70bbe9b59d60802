T16: duty-cycle distortion of the clock mux path
================================================

The switch simulation on R9's routed netlist passed every switch, but
every low pulse at both mux outputs was 69 to 70 ps under the half period
at the slow corner and 29 to 30 ps at the fast corner
(``doc/clock_switch.rst``, Findings on R9). The path from a source pin to
a mux output was an ``sg13g2_and2_1`` gate, an ``sg13g2_or2_1`` and an
``sg13g2_mux2_2`` test mux. Each of them rises and falls at a different
speed, and the differences add up along the path.

``flow/trials/clock_mux_distortion.tcl`` reads R9's routed database at
one corner (one session each for slow and fast, with only that corner's
Liberty), rebuilds the cells of both region muxes in the form that it is
given, estimates every wire from the placement and reports, from each of
the four source ports, the rising and the falling arrival at the mux
output. The falling arrival less the rising one is what a low pulse loses
(a negative figure is what a high pulse loses). New cells sit on the cell
that they replace. The source ports have no driving cell here, while the
switch simulation's SDF gives them an ``sg13g2_buf_4``, so the figures
compare the forms with each other rather than predict the simulation: the
routed form reads 73 to 76 ps here against 69 to 70 ps in the
simulation.

Three forms were tried:

1. The same cells at other drive strengths (``and2_1`` or ``and2_2``,
   ``or2_1`` or ``or2_2``, ``mux2_1`` or ``mux2_2``).
2. The gating cells and the OR as NAND2 stages (a NAND of the two gated
   NANDs is the OR of the two ANDs), with the ``mux2`` test mux kept.
3. The whole path as NAND2 stages: the gating cells and the OR as in 2,
   and the test mux as an ``sg13g2_nand2b_1`` that passes the functional
   clock while ``scan_mode`` is 0, an ``sg13g2_nand2_1`` that passes
   ``scan_clk`` while it is 1, and an output NAND2. Each output edge then
   passes one rising and one falling NAND output in each pair of stages.

Figures are the smallest and largest loss of the low pulse over the four
source ports, in ps, with the cells of gating, OR, test mux (and, in form
3, the functional test stage and the output stage):

.. list-table::
   :header-rows: 1

   * - Form
     - Cells
     - Slow
     - Fast
   * - as routed
     - and2_1, or2_1, mux2_2
     - 73.3 to 75.5
     - 30.0 to 31.8
   * - 1
     - and2_2, or2_1, mux2_1 (best of eight)
     - 58.8 to 61.3
     - 21.9 to 23.5
   * - 1
     - and2_1, or2_2, mux2_2 (worst of eight)
     - 103.2 to 105.3
     - 42.8 to 44.7
   * - 2
     - nand2_2, nand2_2, mux2_1 (best of six)
     - 28.6 to 34.0
     - 11.8 to 13.4
   * - 2
     - nand2_2, nand2_1, mux2_2 (worst of six)
     - 45.8 to 50.3
     - 21.4 to 22.6
   * - 3
     - nand2_1, nand2_1, nand2b_1, nand2_2
     - -3.3 to +3.3
     - +1.4 to +3.7
   * - 3
     - nand2_2, nand2_2, nand2b_1, nand2_2
     - -6.8 to 0.0
     - -0.1 to +2.3
   * - 3
     - nand2_2, nand2_1, nand2b_1, nand2_2
     - +1.6 to +7.6
     - +3.2 to +5.3
   * - 3
     - nand2_1, nand2_2, nand2b_1, nand2_2
     - -15.4 to -7.7
     - -3.5 to -0.7
   * - 3
     - nand2_1, nand2_2, nand2b_2, nand2_2
     - +7.7 to +15.5
     - +5.3 to +8.2
   * - 3
     - nand2_2, nand2_2, nand2b_2, nand2_2
     - +16.6 to +23.5
     - +8.8 to +11.3
   * - 3
     - nand2_1, nand2_1, nand2b_2, nand2_2
     - +23.0 to +29.8
     - +11.6 to +14.0
   * - 3
     - nand2_2, nand2_1, nand2b_2, nand2_2
     - +28.2 to +34.2
     - +13.6 to +15.7
   * - 3
     - nand2_1, nand2_1, nand2b_1, nand2_1
     - +22.0 to +30.9
     - +12.9 to +16.1
   * - 3
     - nand2_2, nand2_1, nand2b_2, nand2_1
     - +49.9 to +58.2
     - +24.2 to +27.3

Sizing alone keeps most of the loss, because every cell of the path is
non-inverting and each is slower to fall than to rise, or the other way,
at both corners. NAND gating removes the loss of the first two stages,
and the ``mux2`` then keeps about 30 to 45 ps. With the whole path in
NAND2 stages the loss falls to a few ps. The spread over the four ports
comes from the OR stage, whose two inputs differ in speed, so no choice
of sizes brings all four within 1 ps at both corners. The first row of
form 3 (``nand2_1`` gating and OR, ``nand2b_1``, ``nand2_2`` at the
output, which drives the root buffer) has the smallest largest loss,
3.7 ps, and is the one taken into the RTL (``mcfi_clock_mux``); the fab
test mux (``mcfi_clock_test_mux``) takes the same test stages.

The path also gets shorter: the rising arrival from ``proc_clk_120`` at
the slow corner is 305.7 ps in the form taken against 409.9 ps as routed.

The test stages have a hazard that the ``mux2`` cell hides: while both the
functional clock and ``scan_clk`` are high, a change of ``scan_mode`` can
pull the output low for a moment. The integration notes already ask for
``scan_mode`` to rise with ``scan_clk`` low and to fall with the sources
low, and in both cases one of the two is low.

Run on R9's ``6_final.odb`` with the script of commit 8913991, one
OpenROAD session of one thread for each form and corner. The script's
later form (one procedure fewer) gave the same figures for the form taken
at the fast corner.
