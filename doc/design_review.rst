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
   * - DR-15
     - A proc reset asserted just before a fab_clk edge cleared the fab
       side of the AR, stream and R FIFOs between edges, while the AR
       register, ``m_axi_rready`` and the beat counts (on fab_rst_n) loaded
       from them at that edge. They could capture a mixture of two
       requests or count a beat that was not taken, and ``s_ready`` fell
       between edges. A cleared Gray pointer could also reach the other
       side as a mixture.
     - serious
     - Another domain's reset asserts a shared reset only at an edge, two
       cycles after its status synchronizer. Ports and FIFO outputs that
       face it are held on the status first. The same holds for fab and
       pix resets in proc and for proc resets in pix.
     - ``+test=reset_edges`` (proc resets 0.1 to 0.9 ns before an edge
       with a read address or beat) and the port-edge check in every run,
       which failed on the earlier RTL in three runs; ``make
       reset-domains``, which listed 39 fab flip-flops before the fix.
       Neither shows a capture inside a cycle, and the Gray pointer hold
       rests on a reset arrival order that is not timed.
   * - DR-16
     - After every reset the parser dropped the first packet, so a stream
       that started with configuration lost its first register write, and
       a start-of-frame as the first packet lost its frame.
     - serious
     - The stream input keeps the packet position at its pins on
       fab_rst_n and discards only the rest of a packet that a proc reset
       cut. The parser starts at a header. Configuration and statistics
       are taken while vectors wait for start-of-frame, also after a
       malformed packet, which was already the case.
     - ``+test=packet_resume``, which failed at power-up on the earlier
       RTL (frame 0 read address 0)

   * - DR-17
     - A block unpins its tiles at issue, but its window read takes 33
       cycles (330 ns at 100 MHz). The next block maps another tile to the
       entry of its bottom tile, reallocates it at once, and with 200 ns of
       latency and 60 ns of crossings the fill lands before the last two
       rows are read.
     - serious
     - None needed. The design already keeps the issuing block pinned until
       the end of the cycle of its last read. The macros sample that read
       in the next cycle, and an entry allocated after the release changes
       one cycle later still, so a fill can never reach a tile that is
       being read.
     - ``+test=pins`` with no added read latency and the port B residency
       assertion, passing; Murphi ``tile_protocol`` with the read in steps
       and ``fetch_pipeline`` with the macro sampling a cycle late, passing
       (``unpin_at_issue`` and ``unpin_one_read_early`` show the faults)
   * - DR-18
     - AXI stalls for 120 us in mid-frame, so the frame is not finished when
       active video ends. If the frame start flushed only the reader and the
       pixel FIFO, the old frame's remaining blocks would be written as the
       top of the next frame, and every later frame would be displaced.
     - serious
     - None needed. At the frame start event the strip writer stops and
       then drops every element with the old frame tag, and the reader
       restarts with the next frame. A frame whose vectors are still in the
       stream is abandoned, and vectors still queued when the next frame
       starts are dropped by their tag. A block of the old frame that is
       still in the vector pipeline or under check at the frame start is
       dropped there too, and commits no allocation, so the new frame's
       blocks never match its tiles. The specification now states what a
       late frame shows.
     - ``+test=late_frame`` (one late frame abandoned, one drained with all
       vectors taken, exact frames after each) and ``late_scattered``
       (scattered vectors, AXI held until just after the frame start
       event, so that blocks of the late frame are in the pipeline then),
       passing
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
       (run B7)
   * - RF-1
     - Smooth blocks at the end of a strip fall back to co-located windows
       once the budget is spent, because each block is charged the tiles
       that its check compares (12 to 24), not the six or so that it
       allocates. At phases 64 to 192 the model fetches 121 to 262 of the
       513 smooth blocks of the workload and whole_100 frames co-located,
       up to 17,152 pixels off. The bench frames run at phase 0, which
       shows only the co-located previous window, so no run showed it.
     - serious
     - A block decides on the tiles that its own windows allocate, with a
       surcharge of 10 when it waits, and an expensive block also keeps
       seven tiles for every later block and one surcharge
       (specification, Fill budget). The model applies the same rule. At
       those phases at most 3 smooth blocks of a frame still fall back
       (run B14), in strips that need more tiles than the budget.
     - ``+test=whole_100``, second frame at phase 64, passing, and failing
       on the design before the fix (run B10); ``make fill-budget``,
       failing above four a frame, and failing on the rule before
       a475acd (run B14)
   * - RF-6
     - Four mutants survive the mutant check (26 of 30 caught): the proc
       mux's ``enable_b_1`` and the fill writer's ``row_filled`` never
       reset, ``A_REN`` held high on a strip buffer macro, and
       ``scan_mode`` inverted at a scan-out gate. No run of the testbench
       sees them, because none changes the ports in a zero-delay run.
     - minor
     - No design change. ``enable_b_1`` shows only after all three resets
       overlap for less than one ``proc_clk_100`` cycle, and then only at
       the mux output. ``row_filled`` and the scan-out gate are proved
       equivalent at the RTL ports. ``A_REN`` shows only in scan mode with
       the clock running, where every capture gate is open, so a write's
       word reaches the capture register one edge later.
     - Clock mux switch simulation with brief reset overlaps (fails on the
       mutant, 8 of 8 seeds); ``make mutant-proofs``, whose ``strip_read``
       proof holds on the design and fails on the ``A_REN`` mutant. The
       mutant check's current draw no longer holds ``A_REN``, since the
       wrapper drives it from ``pin_write``: 27 of 30 caught and one more
       proved equivalent by the check itself. That ``A_REN`` changes
       nothing with ``scan_mode`` at 0 is argued, not proved.
   * - RF-2
     - At 700 pixels the route picture cannot be read, and no picture
       shows the units, the clock trees or the congestion.
     - minor
     - ``make pictures`` draws the placement coloured by unit, the three
       clock trees, the global-route congestion and the final route, each
       at least 1,600 pixels wide.
     - ``runs/r11_*.png`` from the databases of the release run R11
       (``runs/r11_release.rst``), ``runs/r9_*.png``, ``runs/r8_*.png``,
       ``runs/r6_*.png`` and ``runs/r5_*.png`` of the sign-off runs R9,
       R8, R6 and R5, and ``runs/r4_*.png`` of trial R4
   * - RF-3
     - The README gave the cell count as passing, without figures.
     - minor
     - The README gives the synthesized cells with and without the ABC
       buffers, the logic cells after buffer removal and the flip-flops.
     - Run R5 (``runs/r5_closure.rst``), and trial T1 before it
   * - RF-4
     - The AXI read response is not checked, so a SLVERR or DECERR beat
       is written into the window cache as pixels.
     - minor
     - The output ``axi_error`` rises on a read beat taken with SLVERR or
       DECERR and holds until a fab reset (interface, Ports). Bit 1 of
       ``m_axi_rresp`` sets it; the sign-off configuration lists bit 0 as
       an unread input with its reason.
     - Bench cases error_codes, okay_only, error_stale, error_hold and
       error_clear, and the ``[[fault]]`` of ``signoff/mcfi.toml`` that
       sets the flag on SLVERR only, which the bench must catch
   * - RF-5
     - The SRAM BIST inputs are tied to their idle values, so the ten
       macros have no memory test.
     - minor
     - No design change. The wrappers tie ``A_BIST_*`` and ``B_BIST_*``
       low (``rtl/mcfi_sram_1p_512x64.sv`` and ``rtl/mcfi_sram_2p_512x32.sv``), and
       the integration notes state the limitation.
     - ``doc/integration.rst``, Known limitations
   * - RF-7
     - The own clock check estimated every wire from placement, also on
       the routed database, so the insertion delays of the clock
       insertion row and of the integration notes were not the routed
       trees'. On R11's routed database the estimates put every tree 0.2
       to 0.45 ns late at the slow corner.
     - serious
     - On a routed database the check reads the extracted wires of each
       corner, as sign-off times them, and fails without them. The tree
       stage keeps placement estimates, and each table names its
       parasitics. On R11's extracted wires proc runs 2.161 to 2.874 ns
       with 0.713 ns of skew against 0.6 ns, pix and fab stay within their
       limits. 0.691 ns of the proc skew lies in one leaf stage, where a
       level-6 buffer drives four leaf buffers 450 to 510 um away.
     - ``runs/r11_clock_trees_extracted.rst`` (R11 both ways, clock paths
       by part); ``make own-clocks`` fails with a skew limit of 0.01 ns, a
       missing SPEF or a net without extracted wires
   * - RF-8
     - The integration notes gave 1.07 ns as the longest delay from a
       source clock to its mux output. That is ``scan_clk`` through the
       eight scan balance buffers into the pix mux, read with no clocks
       or case analysis, not the delay of any functional source.
     - minor
     - The notes give the delay of each source through its own mux, rise
       and fall, at both corners, with each mode's clocks and case
       analysis, from the routed netlist on extracted wires. On R11 a
       region mux takes 0.351 to 0.376 ns at the slow corner and 0.149 to
       0.157 ns at the fast corner.
     - ``make mux-delays``, which ``make integration-tables`` runs
       (``doc/integration_mux_delays.inc``)
   * - RF-9
     - The worst setup path of R9, R11 and R12 was one class: the strip
       writer's and reader's position compares fed the requests, the
       conflict test and the grants, which then drove the enables,
       write, address select and clock gates of three banks along the
       east edge. In R12 it ran 3.4 ns of compare and request logic from
       ``u_strip.u_writer.write_index[0]`` before 3.3 ns of wire to
       ``u_strip.u_bank_2_lo.pin_addr[5]``, -0.194 ns on the extracted
       wires.
     - serious
     - The writer and reader load their requests into a register a cycle
       ahead, from the values that their registers take at the next edge
       (commit ae67da2), so the arbitration starts from registers and the
       compares end beside the writer and reader. The strip buffer is
       proved cycle for cycle equivalent at its ports and macro pins to
       the one before. No register is duplicated: the two request
       registers stand in the synthesized netlist as
       ``u_strip.u_writer.write_request`` and ``u_strip.u_reader.request``.
       In R13 the arbitration path fell to -0.05 ns on the extracted wires
       before the ECO, from the reader's slot register through the grant
       and a 3.3 ns broadcast wire to bank 2. In R14, with the global-route
       margins of RF-10, setup on the extracted wires of the detailed
       route was +0.509 ns, on the read path of a strip macro into its
       capture registers, and the arbitration was no longer the worst
       path.
     - ``make strip-equivalence``; the bench, the mutants and the mutant
       proofs on the changed RTL (``runs/rtl_freeze.rst``); runs R13
       (``runs/r13_strip_requests.rst``) and R14
       (``runs/r14_calibrated_tree.rst``)
   * - RF-10
     - Run R12 stopped three times in its ECO: the miss list's lookup of
       a macro bus pin, a segmentation fault in
       ``GlobalRouter::addDirtyNet`` in the hold repair after a design
       repair resize, and RSZ-0074 in the design repair. The ECO ran
       because the detailed route left five slew misses and hold at
       -0.000 ns at the fast corner.
     - serious
     - Each stop is reproduced by a short script on R12's saved database
       (the bus pin lookup and RSZ-0074 as read back, the fault with the
       router's pin access loaded); the lookup was fixed before. On R11
       and R12 the extracted slew and capacitance reached 2.86 times the
       global-route estimate, and fast hold fell by up to 0.173 ns. The
       global-route repair now works to 65% slew and capacitance margins
       and 0.10 ns of hold. A second repair after the antenna repair
       stopped R14's first global route on EST-0104 and was taken out. In
       R14 the detailed route left no slew or capacitance miss, setup
       +0.509 ns and hold +0.071 ns at the fast corner, so the ECO, which
       stays in the route's session, had nothing to repair.
     - ``flow/trials/eco_stop_*.tcl`` and ``runs/r12_eco_stops.rst``;
       run R14 (``runs/r14_calibrated_tree.rst``)
   * - RF-11
     - The tree stage balanced the proc tree's ends on wires that the
       route did not keep. In R14 the 64 capture registers of
       ``u_strip.g_capture[5]`` arrived at 2.922 to 2.928 ns on the
       extracted wires, 0.37 ns after the 90th percentile of the gated
       sinks, below ``delaybuf_68_proc_clk_120`` and a level-6 buffer
       whose net ran round the strip macro column; the calibrated
       estimates put every class of sink within 0.04 ns and still read
       2.303 to 2.789 ns where the extracted wires gave 2.248 to 2.928 ns.
     - serious
     - Trial T24 timed every sink of R13's and R14's tree stage on
       placement estimates, on global routes of the clock nets alone and
       on a global route of every net, with the platform's values and
       with values fitted to the extracted clock nets (0.49 ohm/um on
       every layer, 22.4 ohm a via), and compared them sink by sink with
       the extracted arrivals. None put the bank 2 high capture registers
       within 0.05 ns (0.18 to 0.39 ns early): that net's global route was
       1,843 um against a 759 um box, its detailed route 2,025 um with 48
       vias, and its wire 0.31 ns against 0.13 to 0.16 ns on any
       estimate. The tree builder therefore keeps placement estimates,
       and the tree stage now routes the clock nets alone and moves the
       driver of each clock net whose global route is over twice its box
       and over 1,000 um to the mouth of the macro channel that holds its
       loads, where that takes a fifth off the sum of the squares of the
       two routes. In R16 that moved ``clkbuf_6_42__f_proc_clk`` to the
       bank 2 channel's mouth, and on its extracted wires the bank 2 high
       capture registers arrive at up to 2.748 ns and the proc tree runs
       2.280 to 2.838 ns with a skew of 0.558 ns (R14: 2.932 ns, 0.684
       ns); its latest sinks are now ``u_strip.g_capture[1]``'s, below
       the one detoured net whose driver stayed.
     - ``flow/trials/clock_sink_arrivals.tcl``,
       ``compare_sink_arrivals.py``, ``clock_net_rc.py``,
       ``fit_clock_rc.py``, ``clock_detours.tcl`` and
       ``runs/t24_clock_routes.rst``; run R16
       (``runs/r16_channel_driver.rst``)
   * - RF-12
     - The macro clock rule moved bank 1's macro clock pins, on
       estimates, ahead of every other sink: in R14
       ``u_strip.u_bank_1_hi.u_mem/A_CLK`` arrived at 2.248 ns on the
       extracted wires, 0.30 ns before its capture registers and 0.041
       ns before the earliest register sink.
     - serious
     - A macro clock pin moves only where its read path has less than
       0.55 ns of setup slack on the tree stage's placement estimates,
       the most that a strip read path lost from the tree stage to the
       global route in R13 (0.533 ns) and R14 (0.139 ns). The move is
       timed on the clock nets' global routes with the fitted values,
       where T24 put the bank 1 macro clock pin within 0.05 ns of its
       extracted arrival in both runs, keeps the pin no earlier than the
       tree's earliest register, and is measured on the new routes and
       tried again up to three times. The run records give each strip
       macro's read path slack at the global route and on the extracted
       wires. In R16 bank 1's pins moved to 2.411 and 2.278 ns on the
       clock routes, each on its second try, and arrive at 2.462 and 2.303
       ns on the extracted wires, after the earliest register (2.280 ns);
       the strip read paths keep 0.49 to 0.95 ns on the final database.
     - ``runs/t24_clock_routes.rst`` (read paths of R13 and R14); run
       R16 (``runs/r16_channel_driver.rst``)
   * - RF-13
     - ``make signoff`` ran the clock mux switch simulation on the routed
       netlist without layout delays, which passed, while ``make
       clock-switch`` with the extracted delays failed at the slow corner
       on R11's netlist; the README and R14's record called the
       zero-delay run the switch simulation on the routed netlist.
     - serious
     - ``make signoff`` runs ``own-clock-switch``, which is ``make
       clock-switch``: the RTL, its bad inputs and the routed netlist with
       the extracted delays of both corners. The zero-delay run is kept as
       ``make own-clock-mux-zero-delay``, outside ``make signoff``, and
       named as such in the README and ``tests/clock_mux/README.rst``.
       On R15's netlist ``make clock-switch`` stopped at first on
       ``ORD-2010``, since without a database it timed the netlist
       without the kit's LEF; it now times the netlist from its database
       by default, and the netlist alone with the LEF read. In R16 the
       check ran in ``make signoff`` and failed at the slow corner (high
       pulses 10 ps short), as ``signoff/pending`` says.
     - ``make own-clock-switch``; runs R15 (``runs/r15_repeat.rst``) and
       R16 (``runs/r16_channel_driver.rst``), ``doc/clock_switch.rst``
   * - RF-14
     - The README listed the open own checks but never said that the
       block is not signed off: the requirements sign the design off when
       one ``make signoff`` run gives SIGNOFF PASS and the project's own
       scripts pass, and in R11 and R14 the own clock check and the
       switch simulation with layout delays fail.
     - serious
     - The README, the integration notes and the release record state
       plainly that the block is not signed off while an own check
       fails, and name the own checks that fail beside the ``signoff``
       verdict.
     - ``README.md``, ``doc/integration.rst``, ``views/README.rst`` and
       ``runs/r16_channel_driver.rst``

Of these, the bench runs, the mutants check, coverage, the clock mux
switch simulation, the reset domain check and the floorplan check run in
CI and pass (``runs/runs.rst``, B8, M6, C2). DR-15 to DR-19 were found in a
later reading of the plan. DR-17 and DR-18 were already handled by the
design, and the runs and model checks named above were written to show
it. The read-path slack of DR-14 is in ``runs/p5_placement.rst`` (0.85 ns
at the cache, at placement). The skew measurement over all sinks of DR-11
ran on the routed layouts (runs R2 and R3). In R3 the macro clock pins
are the latest proc sinks, and the proc tree misses its limits by 0.025
ns of skew and 0.200 ns of insertion delay; macro input hold is met in
every mode at both corners. The sign-off run in scan_shift of DR-09 ran
in R2 and R3: recovery passes there, crossings are not searched in that
mode, and in R3 hold on crossings and outputs passes after the three
trees were balanced on scan_clk (``runs/r3_signoff.rst``).

AXI read error change
---------------------

The plan of the engineering change that adds ``axi_error``
(``eco/README.rst``) was reviewed before its RTL was written, by a reviewer
who had no part in it and was given the requirements, the plan, the
frozen design's sources and release 1.1's routed database. Each finding
below came with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The ``[frozen]`` table excepted the two new port buffers. The logic
       comparison passes through buffers and the placement comparison
       covers only start cells, so neither entry matches a change, and the
       frozen check fails on an entry that matches nothing.
     - serious
     - The except list holds only ``axi_error``, the new register and the
       next cell of fab chain 5.
     - ``signoff run eco/mcfi_axi_error.toml`` on trial E10's layout: frozen
       passed, each excepted name matching a change
       (``runs/e4_axi_error_eco.rst``)
   * - EC-2
     - The bench did not connect ``axi_error``, so the planted SLVERR-only
       fault passed every run and every mutant of the new register
       survived. With one beat in eight given a random response, the flag
       set about 16 beats after each fab reset and then held, so even a
       checking bench would see the SLVERR-only fault only where the first
       error after a reset was DECERR.
     - serious
     - The bench keeps its own copy of the flag from the pins and compares
       the output at every ``fab_clk`` edge in every run, and directed
       cases set each error code first, hold an error beat while
       ``m_axi_rready`` is low, send stale error beats and reset each
       domain alone with the flag set.
     - ``+test=error_codes,okay_only,error_stale,error_hold,error_clear``
       and the flag check in every run of the patched copy's bench, its
       mutants (``make eco-function``: 28 of 30 and 20 of 20, the new
       register not drawn) and the ``[[fault]]`` of
       ``eco/mcfi_axi_error.toml``; three faulty flag registers were
       caught by the bench (``tests/README.rst`` of the patched copy)
   * - EC-3
     - The change's ``[[rebuilt]]`` entries compare the committed views with
       the change's, while the frozen configuration compares the same
       committed views with release 1.1's, so one of the two fails
       whichever set is committed.
     - serious
     - At release 1.2 the change's views are committed and the frozen
       configuration's ``[[rebuilt]]`` entries are taken out. Release
       1.1's views stay in the history at its release commit.
     - version 1.2 is laid out from synthesis in run R20, whose views
       are committed; the change's configuration in ``eco/`` runs at
       commit 62c2de1 only (README, Engineering change scripts)
   * - EC-4
     - The plan joined the new register to the reset net and scan enable
       net of ``u_axi.m_axi_rready``. In R16 each already drives eight
       loads, so a ninth breaks the kit's fanout limit.
     - minor
     - A pin that would take a ninth load joins the copy of its net in the
       same buffer tree that has room and lies nearest (``net13973`` and
       ``net31083`` in R16).
     - the ECO log of trial E10 (``runs/e4_axi_error_eco.rst``); sign-off
       item electrical
   * - EC-5
     - The plan put the pin at 1107.54 um, while the script takes the free
       slot nearest to ``m_axi_rready``, which is 1105.02 um.
     - minor
     - The plan gives 1105.02 um.
     - the ECO log of trial E10: ``port axi_error on Metal3 at y 1105.02
       um``
   * - EC-6
     - The ECO times and repairs func_120 only. The new shift path from
       ``axi_error`` to the next scan input was estimated at +0.07 ns of
       hold at the fast corner, against +0.385 ns for the path that it
       replaces.
     - minor
     - None in the ECO. Sign-off times every mode at both corners.
     - ``signoff run eco/mcfi_axi_error.toml`` on trial E10's layout: slack
       passed in every mode and corner, hold +0.039 ns at worst
   * - EC-7
     - Only ``fab_rst_n`` clears the flag, and the interconnect and the
       stream source share that reset, so a second error can only be
       seen after a reset of the fabric.
     - minor
     - No design change: the function was given without a clear, because
       a clear by a configuration packet needs a new crossing into
       fab_clk. The integration notes state how firmware clears the flag.
     - ``doc/integration.rst``, Stream and AXI ports
   * - EC-8
     - The integration notes still say that ``rresp`` is not checked, that
       both ``m_axi_rresp`` inputs drive nothing, and count the ports with
       no timed path from release 1.1.
     - minor
     - The integration notes and their tables are written from the
       change's layout at release 1.2.
     - ``make integration-tables TABLE_RUN=R20`` and ``make
       check-views`` on R20 (``doc/integration.rst``, ``runs/r20_release.rst``)
   * - EC-9
     - The ``cells_added`` goal of 5 holds only for a two-gate mapping of
       the next-state logic and no repair cell.
     - minor
     - The plan counts the five cells and says that another mapping or a
       repair cell fails the goal and must be explained.
     - ``signoff run eco/mcfi_axi_error.toml`` on trial E10's layout: goals
       passed with 5 cells added
