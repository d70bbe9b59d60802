Integration notes
=================

This page lists what the SoC top must provide around ``mcfi`` and what it
can rely on. Port behaviour is in :doc:`interface`.

Clocks
------

Drive all six clock ports in every mode. The two rate sources of each mux
keep running while the other is selected. ``region_sel`` comes from the
SoC clock controller and must stay stable for at least 135 ns (eight
cycles of pix_clk_100) after each change, after the resets end and after
``scan_mode`` falls. A change reversed faster than that can leave both
sources enabled for part of a cycle.

Insertion delay is budgeted from the block pin, mux included, at 3.0 ns
for proc_clk and 2.7 ns for pix_clk and fab_clk, so that the top can
balance the block against its neighbours. The built trees reach about
3.2 ns on proc_clk, 2.3 ns on pix_clk and 2.5 ns on fab_clk at the slow
corner, and about 1.7, 1.3 and 1.4 ns at the fast corner (run CT3, with
placement parasitics). The proc figure is over its budget, so balance the
top against the measured value in ``runs/`` rather than the budget.

Resets
------

Each reset is active low, asynchronous on assertion, and must be held for
at least 150 ns. fab_rst_n must be the reset of the interconnect behind
the AXI port and of the stream source, because the block clears its count
of outstanding reads on it. The clock mux flip-flops return to the 120 Hz
sources only while all three resets are asserted together.

Port timing
-----------

The constraints assume 5.0 ns of outside delay on every stream and AXI
port against fab_clk, 35% of the pix_clk period on the pixel bus, an
``sg13g2_buf_4`` driving each input and 20 fF on each port. In scan shift
every port has 5.0 ns against scan_clk. The SDC of each mode is in
``constraints/``: ``mcfi_func_120.sdc``, ``mcfi_func_100.sdc`` and
``mcfi_scan_shift.sdc``, which source the shared clock, functional and
mux-crossing files.

Test
----

``scan_mode`` selects scan_clk on all three trees, bypasses the reset
synchronizers, enables every clock gate and holds the clock mux
flip-flops in reset. There are eight chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Length (run P5)
   * - ``scan_in[4:0]`` to ``scan_out[4:0]``
     - proc
     - 2,489 to 2,490
   * - ``scan_in[6:5]`` to ``scan_out[6:5]``
     - fab
     - 1,066 to 1,067
   * - ``scan_in[7]`` to ``scan_out[7]``
     - pix
     - 264

``scan_out`` is low outside ``scan_mode``. The mux flip-flops inside the
clock muxes are not scanned.

Lower ``scan_mode`` only while ``proc_clk_120``, ``pix_clk_120`` and
``fab_clk`` are low. The trees restart on those sources, because the mux
flip-flops are held in reset during scan, and a tree whose source is high
rises in the instant that the clock gates lose their test enable. Every
gate then passes that edge whatever its own enable, and the gated
registers (configuration, fetch and raster state among them) load
whatever is at their inputs. If the test controller cannot order the
edges so, it must assert all three resets after ``scan_mode`` falls. The
testbench restarts in this way after its scan pauses
(``runs/b9_scan_pause_restart.rst``).

Hand-off
--------

The block is flat. The hand-off views (GDS, LEF, Liberty, netlist, SPEF)
come from the routed database, which does not exist yet; only the
constraints above and the synthesized and placed netlists can be handed
over now.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
signed-off database ``build/mcfi/final/6_final.odb``, its GDS and DEF and
the SPEF extracted after the ECO route. The make variables ``VIEWS_DB``,
``VIEWS_GDS``, ``VIEWS_DEF``, ``VIEWS_SPEF_slow``, ``VIEWS_SPEF_typical``
and ``VIEWS_SPEF_fast`` point elsewhere when you need views of another
run. Every timing view has an OpenROAD session of its own on one thread,
so ``make -j3 views`` writes three at a time. The views are committed
under ``views/``, whose README describes each file for the integrator.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and modes
     - How it is made
   * - Layout
     - ``mcfi.gds.gz``
     - all
     - The signed-off GDS with its filler cells and no metal fill,
       compressed
   * - Placed and routed design
     - ``mcfi.def.gz``
     - all
     - The DEF that the final stage writes, compressed
   * - Abstract
     - ``mcfi.lef``
     - all
     - ``write_abstract_lef``, with its obstructions replaced by one
       rectangle over the outline on Metal1 to Metal5 and TopMetal1
   * - Pins by side
     - ``mcfi_pins.txt``
     - all
     - Read from the database's pins
   * - Netlist
     - ``mcfi.v.gz``, ``mcfi_supplies.v.gz``
     - all
     - ``write_verilog``, without and with ``-include_pwr_gnd``
   * - Parasitics
     - ``mcfi_slow.spef.gz``, ``mcfi_typical.spef.gz``,
       ``mcfi_fast.spef.gz``
     - slow, typical, fast
     - The extraction after the ECO route, scaled by 1.12 for slow and
       0.88 for fast, and unscaled for typical
   * - Constraints
     - ``sdc/mcfi_MODE_CORNER.sdc``
     - each mode at slow, typical and fast
     - The mode's SDC read on the routed design at that corner alone, as
       sign-off reads it, and written with ``write_sdc``, so that each
       port delay names the reference register chosen at that corner
   * - Timing models
     - ``lib/mcfi_MODE_CORNER.lib``
     - each mode at slow, typical and fast
     - ``write_timing_model`` on the flat routed design, with derated
       setup, hold, recovery and removal values
   * - Scan chains
     - ``mcfi_scan_chains.txt``
     - scan_shift
     - Traced from each ``scan_in`` through the scan flip-flops to its
       ``scan_out``

``flow/views_physical.tcl`` reads the abstract back into the database
and stops unless each pin has exactly the database's shapes on the same
layer, every supply pin shape lies on TopMetal2, every signal pin lies on
the die edge on Metal2 to Metal5, and the obstructions cover the outline
on the six layers. The same script counts the flip-flops of each chain
and stops unless the chains hold every scan flip-flop once, each chain
stays on one clock tree and ends at its own ``scan_out``.

Sign-off reads each mode's SDC in one session for each corner, and the
register that sets a port delay's reference is the one nearest the mean
clock arrival at that corner. On R4's database the fabric ports and the
proc scan ports of func_120 took a different register at each of the
three corners, and yet another when the slow and fast corners were
loaded together. The constraints are therefore written for each corner.

Each timing model is written in a session with only its corner's
Liberty and parasitics loaded, because with several corners loaded the
fast model takes the slow corner's clock-to-output and hides hold misses
at the top. The session reads the written SDC of its mode and corner
without ``set_driving_cell``, port delays and clock uncertainty, since
``write_timing_model`` counts the clock port's driving cell into every
arc and the top adds its own uncertainty. ``write_timing_model`` leaves
the timing derates out of the model. The clock-to-output arcs stay
nominal, because the top's derates reach them as any cell's. The setup
and hold values are replaced with the flat design's derated figures,
because the top's derates never reach a check arc. Read back unchanged,
a model of func_120 at the slow corner of trial run R4 gave input setup
requirements up to 0.211 ns and hold requirements up to 0.204 ns below
the flat design's. The model also lacks the recovery and removal checks
of the resets, which scan shift times through the synchronizer bypass,
so these are added from the flat design. The setup values of the
asynchronous inputs (resets and ``region_sel``) in the functional
modes, which their constraints bound by ``set_max_delay`` alone, are
kept as written and so lack the derates. The typical models use the unscaled extraction, since
no SPEF is extracted at the typical corner.

Readback check
~~~~~~~~~~~~~~

``make check-views`` times every signal port with a port delay in two
sessions for each mode and corner. The first reads the routed database
with its SPEF at that corner and the mode's constraints without port
drivers, port delays and uncertainty. The second reads the abstract and
the timing model into a wrapper module that takes each pin of ``mcfi``
to a port of its own, with the mode's clocks, loads and derates. Both set
every port delay to 0 against the port's clock and measure each input's
setup, hold, recovery and removal requirement and each output's latest
and earliest clock-to-output time. A figure passes when the two agree
within 10 ps or 0.5%, whichever is larger. The check fails on any pin
that the abstract and the model do not share, and on a figure that only
one side has, and it lists the ports with no timed path. These are 35
in the functional modes (the fixed fields of the AXI read address,
``m_axi_rresp`` and the scan outputs, which are held low) and 29 in scan
shift (the same AXI fields, ``m_axi_rresp``, ``scan_en`` and
``scan_mode``). Because the input requirements are the flat design's by
construction, the check covers the writing and reading of those values,
while for outputs it covers the model's own arcs.

``make check-views-selftest`` scales the clock-to-output table of
``pix_de`` in the func_120 slow model by 1.2, and passes only if the
check then fails on ``pix_de``.

On the routed database of trial run R4, ``make -k -j3 views check-views``
gave the results below. Every figure is the views' value less the flat
design's. The one miss is the earliest clock-to-output of ``scan_out[7]``
(4.078 ns from the views, 4.057 ns flat). The last flip-flop of that
chain drives the output gate with a slew of 1.62 ns, so the early and
late paths see different slews, and the model holds only one delay for
each edge. It stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Figures
     - Largest difference (ns)
     - Result
   * - func_120
     - slow, typical, fast
     - 556 each
     - +0.0038, +0.0026, -0.0021
     - pass
   * - func_100
     - slow, typical, fast
     - 556 each
     - +0.0037, +0.0026, -0.0021
     - pass
   * - scan_shift
     - slow
     - 586
     - +0.0206 (0.0203 allowed)
     - miss
   * - scan_shift
     - typical, fast
     - 586 each
     - +0.0103, +0.0041
     - pass

``make check-views-selftest`` failed the scaled model on ``pix_de`` by
0.490 ns, as it must. The abstract check in ``flow/views_physical.tcl``
failed on a copy of the same database with ``s_valid`` moved inside the
die and a ``VDD`` shape added on TopMetal1. The views of the signed-off
run have not been built yet.
