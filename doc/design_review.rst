Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a failing case, and the plan was corrected for all of them.
The last column names the testbench run (``tests/README.rst``) or the
flow run that covers the finding. The runs are listed by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Throughput timed from vector acceptance at the stream FIFO's input
       read 129.6 Mpixel/s for a block that makes 116, and at 126 the
       one-strip buffer loses 311 pixels a strip and underflows near line
       45.
     - serious
     - Acceptances are timed only once the vector queue is full, during
       the first strip. The bar is 130. Every run fails on an unexpected
       blank pixel.
     - ``+test=workload`` prints ``FIGURE mpix_per_s``;
       ``+test=workload`` and ``+test=whole_100`` run whole frames on the
       real line with no underflow
   * - DR-02
     - A tag check at issue overlapped a fill with only one block's reads.
       With 200 ns of latency a block took 519 ns, 123 Mpixel/s.
     - serious
     - Hit check four blocks ahead from a vector queue, pinned tiles,
       alternating frame requests, 200 ns latency in the bench's AXI model.
     - ``+test=workload`` with 200 ns latency; Murphi models in
       ``model/murphi``
   * - DR-03
     - With 8-row tiles the co-located window fetched 24 rows and loaded
       AXI to 97%.
     - serious
     - Tiles of 16x2 pixels, 64 a frame, 0.78 GB/s (49%).
     - ``+test=workload`` (its static frame at gain 0 on the real line)
   * - DR-04
     - A zero vector starts at a column of 3 mod 4, so each row took four
       reads (1.45 pixels a cycle).
     - minor
     - The two macros of a frame are addressed separately, three reads a
       row.
     - ``+test=workload`` figure
   * - DR-05
     - After a reset in mid-packet the next beat was taken as a header, and
       the frame's vectors shifted every later frame.
     - serious
     - Start-of-frame packet. After a reset or a malformed packet, drop to
       the next ``s_last``, then drop vector packets until a start of
       frame.
     - ``+test=malformed``; ``+test=resets`` (each domain alone in
       mid-packet)
   * - DR-06
     - A fab reset alone cleared the count of outstanding reads while the
       interconnect still held 16 beats, which later filled the wrong
       tiles.
     - serious
     - fab_rst_n is the fabric's own reset, shared with the interconnect
       and the stream source.
     - ``+test=resets`` (fab reset in mid-burst, then a first-cycle
       access)
   * - DR-07
     - A proc reset cleared the AR register while ``arvalid`` waited for
       ``arready``, which AXI4 forbids, and its beats later reached the new
       proc side.
     - serious
     - A proc reset never clears the AR register or the beat counts. The
       fab side completes those reads and discards their beats.
     - ``+test=resets`` (proc reset with ``arready`` held low); AXI
       assertions in every run
   * - DR-08
     - On underflow the pixel FIFO had no line or frame position, so the
       rest of the frame was displaced and the next frame overwrote unread
       slots.
     - serious
     - Each FIFO word carries its parity, line and element. The video
       output discards stale words and sends blank pairs. The reader
       restarts at each frame start.
     - ``+test=underflow`` (AXI stalled for a strip, then a clean frame)
   * - DR-09
     - In scan_shift the bypassed resets reached the mux flip-flops on the
       source clocks. Recovery failed by 3.3 ns, and an unlisted crossing
       appeared.
     - serious
     - The mux flip-flops are held in reset while ``scan_mode`` is 1.
     - signoff run in mode scan_shift (slack, crossings)
   * - DR-10
     - A domain reset cleared the active mux enable at once and sent a
       0.1 ns pulse into its own tree.
     - minor
     - The mux flip-flops are reset only when all three resets are
       asserted together.
     - ``make clock-mux`` switch simulation with resets
   * - DR-11
     - Macro clocks scheduled 0.5 ns early used up the 0.6 ns proc skew
       limit, and were not needed.
     - serious
     - Macro clock pins balanced with the tree, input hold met with delay
       cells.
     - own skew script over all sinks; signoff slack at both corners
   * - DR-12
     - ``m_axi_arready`` held high two cycles in a row would accept one
       request twice.
     - serious
     - Ready inputs may gate the load enable of their registers.
     - ``+test=basic_120`` (``arready`` high for back-to-back requests)
       with the one-transfer-per-request assertion
   * - DR-13
     - The outline fixed before LANES was chosen could reach 55.3% with a
       third lane.
     - minor
     - The outline is fixed from the synthesis at the chosen LANES.
     - ``make check-floorplan`` (utilization)
   * - DR-14
     - Six macros had their pins facing the blank edge of the next macro in
       a 60 um channel with a 40 um halo, leaving ``B_DOUT`` 720 um from a
       register.
     - minor
     - Macros paired pin edge to pin edge across 80 um channels, halo of
       10 um on pin edges, capture registers in the channel.
     - ``make check-floorplan``; placed read-path report in ``runs/``
   * - DR-19
     - Noisy content, every vector far from its neighbours: nearly every
       window misses and a block allocates up to 24 tiles. The fill writes
       take one beat in two proc_clk cycles, so such a strip needs about
       32,800 cycles against a strip time of 10,127, and the panel shows
       blank pairs. The fill writes, at 0.96 GB/s, limit this, not the
       1.6 GB/s AXI port.
     - serious
     - Each strip is held to a fill budget of 1,120 tiles, with a reserve
       of six tiles for every later block. A block whose windows could
       overrun it is fetched co-located. The model applies the same rule.
     - ``+test=scattered``: 75,868 blank pairs before the fix, none after
       (run B5)

Of these, the bench runs, the mutants check, the clock mux switch
simulation and the floorplan check run in CI and pass (``runs/runs.rst``,
B4, M2 and P5). The read-path slack of DR-14 is in ``runs/p5_placement.rst``
(0.85 ns at the cache, at placement). The skew measurement over all
sinks of DR-11 has run on the first clock tree (``make check-clocks``,
``runs/ct1_clock_tree.rst``) and misses its limits, with the macro clock
pins no longer the earliest sinks. The sign-off run in scan_shift (DR-09)
needs the routed layout, which does not exist yet, so that finding is not
yet covered by a run. DR-19 came from working a strip of scattered
vectors through the plan's data flow and AXI budget, and its run passes in
the bench (B5).
