B12: scan capture and the residency assertion
=============================================

In scan mode every clock gate passes its clock, so a capture loads each
gated register with whatever is at its input. The bench case
``scan_capture`` does this between frames. It waits until the stream and
AXI are idle, holds every functional source low, raises ``scan_mode`` and
runs ``scan_clk`` at 50 MHz for 200 steps of 5 to 60 ns with random
``scan_en`` and ``scan_in``. It then stops ``scan_clk`` low, lowers
``scan_mode``, asserts all three resets before any source restarts, and
expects frames 3 and 4 to match the model. Verilator checks the immediate
assertions of the RTL by default, and the sign-off bench does not turn
them off.

On commit 853f29f the run ``reset_edges,packet_resume,scan_capture`` failed
during the capture, on the port B residency assertion in
``mcfi_fetch_tags``::

   [   871.751 us] event 0: stream held after beat 399, frames 2 to 2 may be lost, frame 3 must follow
   [   874.613 us] event 0: functional clocks stopped low with the stream and AXI idle, scan_mode raised
   [874763000] %Error: mcfi_fetch_tags.sv:229: Assertion failed in mcfi_tb.dut.u_fetch.u_tags.g_read_check[0]: 'assert' failed.

In scan mode the gated registers of the fetch engine, the issuing block's
record and the read address among them, load at every edge, so port B can
read an entry that is not resident. The rule holds only in functional
operation. Whether a capture breaks it depends on the state of the fetch
engine at the idle instant. Run alone, the case failed with 10 of seeds 1 to 16 and 18 at
``LANES = 2`` and with 11 of them at ``LANES = 3``. Seed 22 was chosen for
the sign-off run because, with the clock phases of the run's first seed,
it fails at both values.

The assertion is now written ``assert (test_mode || resident[read_entry])``,
and its enabling condition is unchanged. It is the only ``assert``,
``assume`` or ``cover`` in ``rtl/``. Synthesis reads the RTL with
``--ignore-assertions``, but it still elaborates the condition of the
emptied block. With ``!test_mode`` added to that condition, the front end
gave eight more cells in ``mcfi_fetch_tags``. They were removed again, but
the renumbering changed the mapping of the whole design:

.. list-table::
   :header-rows: 1

   * - RTL of ``mcfi_fetch_tags``
     - Cells after synthesis
     - Area (um2)
     - ``1_2_yosys.v``
   * - 853f29f
     - 130,270
     - 3,310,296
     - reference
   * - ``!test_mode`` in the condition
     - 128,137
     - 3,296,048
     - differs
   * - ``test_mode`` in the assertion (1f605d7)
     - 130,270
     - 3,310,296
     - byte-identical

.. list-table::
   :header-rows: 1

   * - Check
     - Before (853f29f)
     - After (1f605d7)
   * - ``signoff run --only lock,design,bench``
     - bench 15 of 16, run 6 fails on the assertion, runs 47 s
     - bench 16 of 16, runs 54 s
   * - Run 6 (``reset_edges,packet_resume,scan_capture``)
     - fails at 874.763 us, 150 ns into the capture
     - passes, 6.6 s (4.6 s without the case)
   * - Run 6 at ``LANES = 3``
     - fails at 874.283 us
     - passes
   * - ``scan_capture`` alone
     - fails with 10 (``LANES = 2``) and 11 (``LANES = 3``) of seeds 1 to
       16 and 18
     - passes with seeds 1 to 20 at both
   * - The eight runs at ``LANES = 3``
     - not run
     - pass

The ``LANES = 3`` runs used a hand-built Verilator bench with the sign-off
command's options and a scratch copy of ``rtl/mcfi.sv`` whose default is
3, because the bench may not override parameters. The other seven runs
print the same lines as before the change of the clock sources. Mutants,
coverage and the netlist simulations were not run.
