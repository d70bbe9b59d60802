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
