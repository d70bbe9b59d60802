AXI read error ECO
==================

The files in this folder are outside the build and CI. Release 1.2 lays
out ``axi_error`` with the rest of the design from synthesis (run R18),
because its other changes touch the fetch logic, so the sources now carry
the change themselves and ``eco/axi_error.patch`` no longer applies to
them. The targets named below (``make eco-copy``, ``make eco`` and the
rest) and ``eco/mcfi_axi_error.toml`` run at commit 62c2de1, on release
1.1's routed database, as in trials E4 to E12
(``runs/e4_axi_error_eco.rst``).

Release 1.2 of ``mcfi`` adds one output, ``axi_error``, which reports a
read beat that the AXI slave answered with SLVERR or DECERR. Until now
such a beat was written into the window cache as pixels and nothing
reported it (finding RF-4 of the design review). The change is made as an
engineering change on the routed database of release 1.1, so that every
other cell, wire of the clock trees, pin and register stays as it was
signed off.

The frozen design's RTL, constraints and flow scripts are not edited.
Everything that the change adds to the sources is in
``eco/axi_error.patch``, which ``make eco-copy`` applies to a copy of the
sources in ``build/eco/copy``. The copy is synthesized on its own, and
``eco/axi_error.tcl`` takes the new cells from that netlist into the
routed database.

Function
--------

``axi_error`` is a register on ``fab_clk`` that drives the pin through its
port buffer alone.

.. list-table::
   :header-rows: 1

   * - Event
     - ``axi_error`` after the next rising edge of ``fab_clk``
   * - ``m_axi_rvalid`` and ``m_axi_rready`` high, ``m_axi_rresp`` 10
       (SLVERR) or 11 (DECERR)
     - 1
   * - ``m_axi_rvalid`` and ``m_axi_rready`` high, ``m_axi_rresp`` 00
       (OKAY) or 01 (EXOKAY)
     - unchanged
   * - no beat taken
     - unchanged
   * - ``fab_rst_n`` asserted
     - 0, at once, held until the fab domain's reset is released

The beat counts whether or not the block keeps its data, so a stale beat
that arrives after a proc reset sets the flag too. Only ``m_axi_rresp[1]``
is read: both error codes have it set and neither good code has. A proc
or pix reset alone leaves the flag as it is. There is no clear by a
configuration packet, because that would need a new crossing from
proc_clk into fab_clk. Firmware clears the flag with a fab reset, which
also empties the read path. The data of an error beat is written into the
window cache as before.

In the RTL the register is ``u_axi.axi_error`` in
``rtl/mcfi_axi_master.sv``, reset by the module's ``fab_rst_n`` (the
synchronized ``fab_rst_n`` of the fab domain alone), as
``m_axi_rready`` is::

   axi_error <= axi_error | (m_axi_rvalid & m_axi_rready & m_axi_rresp[1])

Pin
---

The pin goes on the west edge among the AXI pins, on Metal3 like them and
on their 0.84 um grid, in the free slot nearest to ``m_axi_rready``. In
release 1.1 (run R16) ``m_axi_rready`` sits at 1105.86 um with
``m_axi_rvalid`` one slot above it and ``m_axi_rdata[13]`` at 1101.66 um
below it, so the slot at 1105.02 um is taken. No other pin moves. Its
size and layer copy those of ``m_axi_rready``.

Cells and placement
-------------------

The new cells are those of the patched netlist that the frozen netlist
lacks: the register, the gates of its next-state logic, and two port
buffers that the flow's ``buffer_ports`` would have made.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Placed beside
   * - ``u_axi.axi_error`` register
     - ``sg13g2_sdfrbpq_1``, the scan flip-flop of every other register
     - the ``u_axi.m_axi_rready`` register (126.7, 1118.9 um in R16)
   * - next-state gates
     - as synthesized from the patched RTL
     - the new register
   * - input buffer of ``m_axi_rresp[1]``
     - ``sg13g2_buf_2``, as the other input buffers
     - its pin (1207.5 um); ``m_axi_rresp`` has no buffer today, since
       nothing reads it
   * - output buffer of ``axi_error``
     - ``sg13g2_buf_2``, as the other output buffers
     - the new pin

The gates' inputs are found in the routed database by the registers and
ports that drive them in the patched netlist: ``m_axi_rvalid`` through its
existing input buffer, ``m_axi_rready`` from the Q pin of its register,
and ``m_axi_rresp[1]`` through the new buffer. Gate and net names of the
two netlists differ, so the script matches only register and port names.
Every start cell is locked while the new cells are legalized, and only
filler cells are removed to make room.

Clock, reset and scan
---------------------

The register joins the fab leaf that clocks ``u_axi.m_axi_rready``
(``clknet_5_1__leaf_fab_clk_tree_regs`` in R16, four sinks). The leaf then
drives five, under the limit of eight, and no clock buffer is added or
moved. The reset pin takes a buffered copy of the fab domain's reset, the
net on ``RESET_B`` of the same register where that net drives fewer than
eight loads, or else the copy in the same buffer tree whose loads lie
nearest. In R16 that register's reset net already drives eight, so the
copy ``net13973`` is taken.

The register is stitched into fab chain 5 right after
``u_axi.m_axi_rready``. Its scan input takes the net that fed the next
cell's scan input (``u_axi.u_r_fifo.g_word[1].word[6]`` in R16), and that
cell's scan input takes the new Q. Chain 5 grows from 1,067 to 1,068
flip-flops and stays on the fab tree, so no chain crosses trees and no
lockup latch is needed. The scan enable pin takes the neighbouring
register's net, or a copy of it with room under the fanout limit in the
same way (``net31083`` in R16). The ECO writes a new chain report, which
the scan shift simulation reads.

Constraints
-----------

In both functional modes ``axi_error`` has the budget of the other AXI
outputs, 5.0 ns maximum and 0.0 ns minimum outside the block against
``fab_clk`` at its mean arrival (``constraints/mcfi_functional.sdc`` in
the patch). In scan shift every output is already timed against
``scan_clk`` by ``all_outputs``, so that mode's file is unchanged. The
ECO's sign-off configuration adds a port budget for ``axi_error`` in the
functional modes, since the locked port entry covers ``s_*`` and
``m_axi_*`` only.

Routing
-------

The ECO takes the wires off the nets whose pins changed and off every
net whose wire runs over a new cell, since such a wire can block the new
cell's pins, and routes only those, globally and in detail. On a
database read back from disk the detailed router counts about 5,800
violations in untouched wires that neither the route's own session nor
sign-off found, most of them Metal1 spacing between a signal and a rail
at a cell pin, and no pass mends them. So the passes are capped at four,
and the route is judged by ``drt::check_drc`` in the area of the changed
nets, which must find nothing, and by sign-off's routing and DRC checks
on the whole die (trials E4 to E10, ``runs/e4_axi_error_eco.rst``).

Repair
------

After the route of the changed nets the ECO gives every untouched net
its wires back, with its non-default rule, from the DEF written before the
route, since the router rewrites untouched nets too. It fills and writes
the layout, and only then extracts the wires, because the extraction
rewrites every wire and drops the Metal2 patches for the minimum area.
It reads them at the slow and fast corners and repairs slew,
capacitance, hold and setup where a miss remains. Any cell that repair adds is
counted against the goal below. Fill is placed again in the gaps that
the new cells left, and the database, DEF, netlist, GDS and SPEF are
written under ``build/eco``.

Sign-off configuration
----------------------

``eco/mcfi_axi_error.toml`` includes ``signoff/mcfi.limits.toml``
unchanged. Its design is the patched copy, its synthesized netlist is the
patched copy's, and its layout is the ECO's. Its ``[frozen]`` table starts
at release 1.1's routed database, ``build/mcfi/final/6_final.odb``, and
keeps logic, clock tree, placement, pins and outline. Only these items
are excepted:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``axi_error``
     - the new port and its pin
   * - ``u_axi.axi_error`` register
     - the new register, a new sink of a fab leaf
   * - the next cell of chain 5
     - its scan input now comes from the new register

The port buffers are not listed. The logic comparison passes through
buffers, and the placement comparison covers only the start cells, so an
entry for them would match no change, which the check fails.

Its goals are on the frozen figures: no cell moved (``cells_moved`` 0),
none removed (``cells_removed`` 0), and no more cells added than the
patch needs (``cells_added`` 5). The five are the cells that
``eco/patch_cone.py`` takes from the patched netlist (the register, a
``sg13g2_nand3_1`` and a ``sg13g2_nand2b_1``) and the two port buffers. A
cell that repair adds, or a different mapping of the next-state logic,
therefore fails the goal and has to be explained. The ``[[fault]]`` plants
a fault in the copy that sets the flag on SLVERR only, which the bench must
catch.

Build and checks
----------------

``make eco`` makes the copy, synthesizes it, rebuilds release 1.1's
routed database if it is missing, and runs ``eco/axi_error.tcl`` on it.
``make signoff`` runs the frozen design to GDS, then the ECO, the views of
the ECO's layout, ``signoff run`` of the ECO's configuration, and the
project's own checks on the ECO's layout: clocks on the extracted wires,
floorplan with the new pin on the west edge, scan shift through every
chain, the four-state simulation and the switch simulation with the
layout delays.
