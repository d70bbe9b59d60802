B5 and M3: reset sequencing and the packet position
====================================================

Two design review findings (DR-15 and DR-16) were first written as tests
and run on the RTL of 75eb389, then fixed.

The testbench gained a check that ``s_ready``, the AR payload and
``m_axi_rready`` change only at a rising ``fab_clk`` edge outside
fab_rst_n, and two runs, ``reset_edges`` and ``packet_resume``. On the old
RTL, 9 of 12 runs passed::

   [    50.590 us] ERROR s_ready 0 arvalid 1 araddr 10004520 arid 1 rready 1 changed 9.900 ns after a fab_clk edge
   [    21.239 us] ERROR read 0x00000000 lies outside the pixels of the frame buffers

The first line is from ``reset_edges`` (also ``resets`` and
``reset_sweep``): ``s_ready`` was cleared by the proc reset's assertion,
between edges. The second is from ``packet_resume``: the parser dropped
the first packet after power-up, the FB_BASE write, so frame 0 read from
address 0. The reset domain check (``make reset-domains``) listed 39 fab
flip-flops on fab_rst_n, among them ``m_axi_arvalid``, ``m_axi_rready``
and the beat counts, that loaded from flip-flops which ``proc_rst_n``
cleared between edges, and the same kind of paths in proc and pix.

The fix asserts each shared reset two edges after the other domain's
status synchronizer, holds the facing ports and FIFO outputs on that
status, and keeps the packet position at the stream pins on fab_rst_n.
Its first version released ``fab_proc_rst_n`` for two cycles at power-up
when fab_rst_n rose before proc_rst_n, because the status synchronizer
still read 0 in its own reset. The stream FIFO was then cleared behind two
accepted beats, the parser read two stale words, and ``tall`` (seed 10)
showed frame 1 with a confidence one lower than the model's. The status
levels now read as in reset during their own domain's reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (098fe70, old RTL)
     - After
   * - Bench runs passing
     - 9 of 12
     - 12 of 12
   * - Reset domain check
     - fails in fab, proc and pix
     - passes, bad input fails
   * - Mutants caught, all / control
     - 26 of 30 / 20 of 20 (M2)
     - 26 of 30 / 20 of 20, the same four survivors
   * - Clock mux switch simulation, four-state run
     - pass
     - pass

The check does not show a capture inside a cycle, which needs delays, and
the Gray pointer hold rests on the raw reset reaching the status
synchronizer no later than the cleared pointer reaches the pointer
synchronizer, which no run checks.

Further seeds were run outside sign-off on the final RTL. ``reset_edges``,
``packet_resume``, ``resets``, ``reset_sweep``, ``malformed``, ``tall`` and
``basic_120`` passed with seeds 31 to 36, and ``region_switch`` and
``underflow`` with seeds 31 to 33. ``basic_100`` failed its scan pause with
seeds 43, 51, 59 and 65 of 43 to 82 on the RTL both before and after this
change. Before it, ``pix_de`` did not fall within 100 ns of ``scan_mode``
falling. After it, a blank pair followed the pause and then reads outside
the frame buffers. With seeds 31 and 40 only the new RTL failed. The
stream now starts a few cycles later after power-up, so the pause lands
13 ns later in the raster for the same seed. The cause of these failures
was not found. The committed seed 4 passes.
