T19 and T20: the views check miss on scan_out[7]
=================================================

``make check-views`` on run R11 passed in eight of the nine modes and
corners. In scan_shift at the slow corner the timing model gave
``scan_out[7]`` an earliest clock-to-output of 3.4581 ns against
3.4396 ns in the flat routed design (+18.5 ps, 17.2 ps allowed); the
other scan outputs' earliest figures ran 9 to 19 ps late there.

Cause
-----

``report_checks`` on R11's routed database with its extracted wires
(scan_shift, slow corner alone) shows the path: the last flip-flop of
chain 7, ``u_regs.u_raster_sync.dst_data[80]``, drives 268 fF of wire
to the scan-out gate ``u_scan_out.u_gate_7`` (``sg13g2_and2_1``) with a
slew of 0.86 ns in the late analysis and 0.71 ns in the early one. The
gate's delay is 0.345 ns late. The slews of the early analysis are
shorter all along a path (0.067 ns against 0.084 ns at the first NAND2
of the clock mux on the same path), so each delay of the early analysis
is less than the late delay times the ratio of the derates (0.95 over
1.05), and the difference is largest behind a slow edge such as this one.

``write_timing_model`` writes one delay table for each arc, and the top
applies its early derate (0.95) to that table. Trial T20 (below) showed
that the table leaves the derates out and does not change when the early
derates replace the late ones, so it comes from the late analysis. The
latest clock-to-output of ``scan_out[7]`` agrees within 0.6 ps.

Attempt 1, trial T19: a buffer at the chain end
------------------------------------------------

``flow/trials/chain_end_buffer.tcl`` reads R11's ``grt.odb``, puts an
``sg13g2_buf_8`` at the last flip-flop of each chain that drives its
scan-out gate directly (only chain 7; the other seven gates are already
driven by ``sg13g2_buf_16`` wire buffers of the repair), legalizes,
routes globally and writes the database and the global-route parasitics
as SPEF. With ``BUFFER=0`` the same steps run without the buffer as the
baseline. ``make check-views-scan_shift-slow``, ``-typical`` and
``-fast`` then ran on each, with that database and SPEF in place of the
routed ones. Read back, the SPEF of ``estimate_parasitics`` gave over
1,000 "pin not found" warnings (STA-1652) in both cases, so the figures
compare the two cases with each other rather than predict the routed
design. The fast corner's comparison was not run (make stopped at the
first failure).

.. list-table::
   :header-rows: 1

   * - Case
     - scan_shift, slow
     - scan_shift, typical
   * - baseline
     - 4 misses: ``scan_out[7]`` +25.6 ps, ``scan_out[5]`` +21.8 ps,
       ``scan_out[6]`` +20.5 ps (18.5 ps allowed), ``m_axi_araddr[9]``
       +12.9 ps (12.7 ps allowed)
     - 3 misses: ``scan_out[5]`` and ``scan_out[7]`` +15.2 ps,
       ``scan_out[6]`` +14.3 ps
   * - buffer at chain 7
     - 3 misses: ``scan_out[6]`` +20.7 ps, ``m_axi_araddr[9]`` and
       ``m_axi_araddr[21]`` +12.8 ps
     - 1 miss: ``scan_out[6]`` +14.5 ps

The buffer removed the miss on ``scan_out[7]``, but on these parasitics
other scan outputs and two AXI address outputs still missed, so the
buffer alone does not remove the cause, and it would change the layout
of the signed-off run. It was not taken into the flow. The stage
``scan_stitch`` with the same procedure (all eight chain ends buffered)
passed ``tests/scan_shift/run.sh`` on R11's global placement, once the
buffer and its net had different names (the first version gave both the
same name, which the netlist simulator refuses).

Attempt 2, trial T20a: a second model with the early derates
------------------------------------------------------------

``flow/views_timing.tcl`` wrote a second model after setting the late
derates to the early ones (0.95). On R11 it came out equal to the first,
apart from the library name, and ``make check-views`` on it (read with
``read_liberty -min``) gave the same miss, +18.5 ps. ``write_timing_model``
leaves the derates and the slews they cause out of its tables.

Attempt 3, trial T20b: the early model from the early analysis
--------------------------------------------------------------

``flow/views_timing.tcl`` now writes two models for each mode and
corner: ``mcfi_MODE_CORNER.lib`` as before, for the late analysis, and
``mcfi_MODE_CORNER_min.lib`` for the early analysis. In the second, each
clock-to-output table of an output timed against its clock holds the
flat design's earliest arrival at that output with the table's load on
the port (seven loads, 0.001 to 0.6 pF), divided by the early derate,
so that a top that applies its early derate gets the flat figure. Its
setup and hold values and the rest are the same as in the first model.
``scripts/check_views.tcl`` reads the first with ``read_liberty -max``
and the second with ``read_liberty -min``, and ``make
check-views-selftest`` now scales a clock-to-output table in each model
in turn, and must fail on each.

On R11's routed database and extracted wires (``make -j9 check-views``
with ``VIEWS_DB`` and ``VIEWS_SPEF_*`` set to R11's build, about two
minutes), every one of the nine modes and corners passed. Largest
differences, views less flat:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow
     - typical
     - fast
   * - func_120
     - -12.0 ps
     - +4.3 ps
     - -3.6 ps
   * - func_100
     - -12.1 ps
     - +4.3 ps
     - -3.6 ps
   * - scan_shift
     - -12.0 ps
     - +4.3 ps
     - -3.6 ps

The largest is the earliest clock-to-output of ``pix_data[22]``
(2.5105 ns flat, 2.4985 ns from the views in func_120, 12.55 ps
allowed): the views are earlier, on the safe side for hold at a top. The
check reads the table at the mode's load of 0.020 pF, between the
table's loads of 0.001 and 0.0468 pF, so this is the error of reading a
curve as a straight line between them; the late model shows -4.1 ps at
the same output. The earliest ``scan_out[7]`` now reads 3.4416 ns against
3.4396 ns flat (+2.0 ps). The positive differences are at most +7.2 ps (``m_axi_arid[1]``).
