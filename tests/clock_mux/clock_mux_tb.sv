// Clock mux switch simulation

`timescale 1ps/1ps

module clock_mux_tb;

  // Source periods in ps
  localparam longint PROC_A = 8333;
  localparam longint PROC_B = 10000;
  localparam longint PIX_A = 14064;
  localparam longint PIX_B = 16877;
  localparam longint FAB = 10000;
  localparam longint SCAN = 20000;
  localparam longint RESET_LENGTH = 150000;

  // Longest delays to a mux output from the sources, the controls and the test mux select, zero for the RTL
`ifndef SOURCE_LATENCY
`define SOURCE_LATENCY 0
`endif
`ifndef CONTROL_LATENCY
`define CONTROL_LATENCY 0
`endif
`ifndef SCAN_LATENCY
`define SCAN_LATENCY 0
`endif

  logic proc_clk_120 = 0;
  logic proc_clk_100 = 0;
  logic pix_clk_120 = 0;
  logic pix_clk_100 = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic proc_rst_n = 0;
  logic pix_rst_n = 0;
  logic fab_rst_n = 0;
  logic region_sel = 0;
  logic scan_mode = 0;
  logic excluded;
  logic domain_reset;
  wire  proc_clk;
  wire  pix_clk;

  int seed = 1;
  int start_seed;
  int actions = 200;
  bit seeded = 0;

  // Design under test
`ifdef NETLIST
  wire [7:0]   scan_out;
  wire         s_ready;
  wire         m_axi_arvalid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire [3:0]   m_axi_arid;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire         m_axi_rready;
  wire [31:0]  pix_data;
  wire         pix_de;
  wire         pix_hs;
  wire         pix_vs;

  mcfi dut (
    .proc_clk_120  (proc_clk_120),
    .proc_clk_100  (proc_clk_100),
    .pix_clk_120   (pix_clk_120),
    .pix_clk_100   (pix_clk_100),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .proc_rst_n    (proc_rst_n),
    .pix_rst_n     (pix_rst_n),
    .fab_rst_n     (fab_rst_n),
    .region_sel    (region_sel),
    .s_valid       (1'b0),
    .s_ready       (s_ready),
    .s_data        (64'd0),
    .s_last        (1'b0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rid     (4'd0),
    .pix_data      (pix_data),
    .pix_de        (pix_de),
    .pix_hs        (pix_hs),
    .pix_vs        (pix_vs),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  assign proc_clk = `PROC_CLK_NET;
  assign pix_clk = `PIX_CLK_NET;

  // Layout delays
`ifdef SDF_FILE
  initial begin
    $sdf_annotate(`SDF_FILE, dut);
    $display("annotated %0s", `SDF_FILE);
  end
`endif
`else
  wire unused_fab_clk;
  wire [6:0] unused_resets;
  wire [3:0] unused_status;

  mcfi_clocks dut (
    .proc_clk_120      (proc_clk_120),
    .proc_clk_100      (proc_clk_100),
    .pix_clk_120       (pix_clk_120),
    .pix_clk_100       (pix_clk_100),
    .fab_clk_in        (fab_clk),
    .scan_clk          (scan_clk),
    .raw_proc_rst_n    (proc_rst_n),
    .raw_pix_rst_n     (pix_rst_n),
    .raw_fab_rst_n     (fab_rst_n),
    .region_sel        (region_sel),
    .scan_mode         (scan_mode),
    .proc_clk          (proc_clk),
    .pix_clk           (pix_clk),
    .fab_clk           (unused_fab_clk),
    .proc_rst_n        (unused_resets[0]),
    .proc_fab_rst_n    (unused_resets[1]),
    .proc_pix_rst_n    (unused_resets[2]),
    .fab_rst_n         (unused_resets[3]),
    .fab_proc_rst_n    (unused_resets[4]),
    .pix_rst_n         (unused_resets[5]),
    .pix_proc_rst_n    (unused_resets[6]),
    .proc_fab_in_reset (unused_status[0]),
    .proc_pix_in_reset (unused_status[1]),
    .fab_proc_in_reset (unused_status[2]),
    .pix_proc_in_reset (unused_status[3])
  );

  // The bad input: enables that change on the rising edge, straight from the synchronizers
`ifdef NO_FALLING_EDGE_STAGE
  initial begin
    force dut.u_proc_mux.disable_a = dut.u_proc_mux.disable_a_2;
    force dut.u_proc_mux.enable_b = dut.u_proc_mux.enable_b_2;
    force dut.u_pix_mux.disable_a = dut.u_pix_mux.disable_a_2;
    force dut.u_pix_mux.enable_b = dut.u_pix_mux.enable_b_2;
  end
`endif
`endif

  // Checks skip pulses while all three resets or scan_mode reset the mux flops
  assign excluded = scan_mode | (!proc_rst_n & !pix_rst_n & !fab_rst_n);
  assign domain_reset = !excluded & (!proc_rst_n | !pix_rst_n | !fab_rst_n);

  // Sources toggle on whole picoseconds, so the faster source's own high time is its rounded-down half period.
  clock_mux_monitor #(
    .NAME            ("proc mux"),
    .MIN_PULSE       (PROC_A / 2),
    .SLOW_PERIOD     (PROC_B),
    .SOURCE_LATENCY  (`SOURCE_LATENCY),
    .CONTROL_LATENCY (`CONTROL_LATENCY),
    .SCAN_LATENCY    (`SCAN_LATENCY)
  ) u_proc_monitor (
    .source_a     (proc_clk_120),
    .source_b     (proc_clk_100),
    .scan_clk     (scan_clk),
    .clk_out      (proc_clk),
    .select_b     (region_sel),
    .scan_mode    (scan_mode),
    .excluded     (excluded),
    .domain_reset (domain_reset)
  );

  clock_mux_monitor #(
    .NAME            ("pix mux"),
    .MIN_PULSE       (PIX_A / 2),
    .SLOW_PERIOD     (PIX_B),
    .SOURCE_LATENCY  (`SOURCE_LATENCY),
    .CONTROL_LATENCY (`CONTROL_LATENCY),
    .SCAN_LATENCY    (`SCAN_LATENCY)
  ) u_pix_monitor (
    .source_a     (pix_clk_120),
    .source_b     (pix_clk_100),
    .scan_clk     (scan_clk),
    .clk_out      (pix_clk),
    .select_b     (region_sel),
    .scan_mode    (scan_mode),
    .excluded     (excluded),
    .domain_reset (domain_reset)
  );

  // Random numbers from the seed
  function automatic longint pick(input longint low, input longint high);
    longint span;

    span = high - low + 1;
    return low + ({$random(seed)} % span);
  endfunction

  // Free-running sources, each from a random phase
`define SOURCE(clk, period) \
  initial begin \
    wait (seeded); \
    #(pick(0, period - 1)); \
    forever begin \
      clk = 1; \
      #(period / 2); \
      clk = 0; \
      #(period - period / 2); \
    end \
  end

  `SOURCE(proc_clk_120, PROC_A)
  `SOURCE(proc_clk_100, PROC_B)
  `SOURCE(pix_clk_120, PIX_A)
  `SOURCE(pix_clk_100, PIX_B)
  `SOURCE(fab_clk, FAB)
  `SOURCE(scan_clk, SCAN)

  // Wait a random time in units of the slowest source
  task automatic wait_cycles(input longint low, input longint high);
    #(pick(low * PIX_B, high * PIX_B));
  endtask

  // Counts of each kind of action
  int changes = 0;
  int changes_at_hold = 0;
  int changes_in_domain_reset = 0;
  int changes_in_all_resets = 0;
  int changes_in_scan = 0;
  int domain_resets_one = 0;
  int domain_resets_two = 0;
  int all_resets = 0;
  int overlaps = 0;
  int resets_in_flight = 0;
  int resets_proc = 0;
  int resets_pix = 0;
  int resets_fab = 0;
  int scan_entries = 0;
  int scan_exits = 0;

  // Count a reset that lands on a switch still in flight
  task automatic note_reset();
    if (u_proc_monitor.pending || u_pix_monitor.pending) begin
      resets_in_flight++;
    end
  endtask

  // Assert a set of resets for the minimum length or longer, each edge at its own time
  task automatic pulse_resets(input bit proc, input bit pix, input bit fab);
    fork
      if (proc) begin
        #(pick(0, 20000));
        note_reset();
        resets_proc++;
        proc_rst_n = 0;
        #(pick(RESET_LENGTH, 2 * RESET_LENGTH));
        proc_rst_n = 1;
      end
      if (pix) begin
        #(pick(0, 20000));
        note_reset();
        resets_pix++;
        pix_rst_n = 0;
        #(pick(RESET_LENGTH, 2 * RESET_LENGTH));
        pix_rst_n = 1;
      end
      if (fab) begin
        #(pick(0, 20000));
        note_reset();
        resets_fab++;
        fab_rst_n = 0;
        #(pick(RESET_LENGTH, 2 * RESET_LENGTH));
        fab_rst_n = 1;
      end
    join
  endtask

  // Overlap all three resets for less than one proc_clk_100 cycle, so that
  // the mux reset can end between two edges of each 100 Hz source. Each
  // reset still lasts the minimum length.
  task automatic overlap_resets();
    longint overlap;

    overlap = pick(100, PROC_B - 100);
    $display("%0t ps overlap of all three resets, %0d ps, region_sel %0d", $time, overlap, region_sel);
    fork
      begin
        proc_rst_n = 0;
        #(RESET_LENGTH);
        proc_rst_n = 1;
      end
      begin
        #(RESET_LENGTH - overlap);
        pix_rst_n = 0;
        fab_rst_n = 0;
        #(RESET_LENGTH);
        pix_rst_n = 1;
        fab_rst_n = 1;
      end
    join
  endtask

  // The select is held for eight cycles of the slower pixel source after each change and after resets and scan.
  // A shorter hold (+select_hold=PS) lets a change reverse a switch in flight, which the mux does not survive.
  longint select_hold = 8 * PIX_B;
  longint settled = 0;

  always @(negedge excluded) settled = $time + select_hold;

  task automatic toggle_region();
    if (!excluded && $time < settled) begin
      #(settled - $time);
      changes_at_hold++;
    end
    region_sel = ~region_sel;
    changes++;
    if (scan_mode) begin
      changes_in_scan++;
    end else if (!proc_rst_n && !pix_rst_n && !fab_rst_n) begin
      changes_in_all_resets++;
    end else if (!proc_rst_n || !pix_rst_n || !fab_rst_n) begin
      changes_in_domain_reset++;
    end
    settled = $time + select_hold;
  endtask

  // Report progress
  task automatic report(input string label);
    $display("%0t ps %s: %0d and %0d switches, longest %.2f and %.2f slow cycles, shortest pulses %0d and %0d ps, %0d errors",
      $time, label,
      u_proc_monitor.switches, u_pix_monitor.switches,
      real'(u_proc_monitor.longest_switch) / PROC_B, real'(u_pix_monitor.longest_switch) / PIX_B,
      u_proc_monitor.shortest, u_pix_monitor.shortest,
      u_proc_monitor.errors + u_pix_monitor.errors);
  endtask

  // Test sequence
  initial begin
    int  kind;
    bit  proc;
    bit  pix;
    bit  fab;

    void'($value$plusargs("seed=%d", seed));
    start_seed = seed;
    void'($value$plusargs("actions=%d", actions));
    void'($value$plusargs("select_hold=%d", select_hold));
    seeded = 1;
`ifdef NO_FALLING_EDGE_STAGE
    $display("bad input: mux enables without their falling-edge stage");
`endif
    $display("seed %0d, %0d actions, select held %0d ps, proc %0d/%0d ps, pix %0d/%0d ps",
      seed, actions, select_hold, PROC_A, PROC_B, PIX_A, PIX_B);

    // Power-up: all three resets together, release each at its own time
    region_sel = seed % 2;
    #(RESET_LENGTH);
    fork
      #(pick(0, 20000)) proc_rst_n = 1;
      #(pick(0, 20000)) pix_rst_n = 1;
      #(pick(0, 20000)) fab_rst_n = 1;
    join
    wait_cycles(10, 12);
    report("power-up");

    for (int action = 1; action <= actions; action++) begin
      kind = pick(0, 99);

      if (kind < 70) begin
        // One switch from a random point, at the shortest spacing or later
        toggle_region();
        wait_cycles(0, 6);
      end else if (kind < 85) begin
        // One or two domain resets, sometimes across a switch
        do begin
          proc = pick(0, 1);
          pix = pick(0, 1);
          fab = pick(0, 1);
        end while ((proc & pix & fab) || !(proc | pix | fab));
        if (proc + pix + fab == 1) begin
          domain_resets_one++;
        end else begin
          domain_resets_two++;
        end
        fork
          pulse_resets(proc, pix, fab);
          if (pick(0, 1)) begin
            wait_cycles(0, 8);
            toggle_region();
          end
        join
        wait_cycles(9, 12);
      end else if (kind < 92) begin
        // All three resets, the mux returns to the 120 Hz sources
        all_resets++;
        fork
          pulse_resets(1, 1, 1);
          if (pick(0, 1)) begin
            wait_cycles(0, 8);
            toggle_region();
          end
        join
        wait_cycles(9, 12);
      end else if (kind < 95) begin
        // All three resets overlapping briefly
        overlaps++;
        overlap_resets();
        wait_cycles(9, 12);
      end else begin
        // Scan mode and back
        wait_cycles(0, 2);
        scan_mode = 1;
        scan_entries++;
        wait_cycles(4, 20);
        if (pick(0, 1)) begin
          toggle_region();
        end
        wait_cycles(4, 20);
        scan_mode = 0;
        scan_exits++;
        wait_cycles(9, 12);
      end

      if (action % 25 == 0) begin
        report($sformatf("action %0d of %0d", action, actions));
      end
    end

    // Let the last switch finish
    wait_cycles(10, 10);
    if (u_proc_monitor.pending || u_pix_monitor.pending) begin
      u_proc_monitor.switch_errors++;
      u_proc_monitor.fail("a switch is still open at the end");
    end
    report("end");
    u_proc_monitor.summary("proc", start_seed);
    u_pix_monitor.summary("pix", start_seed);
    $display("SUMMARY actions seed=%0d actions=%0d select_hold_ps=%0d changes=%0d changes_at_hold=%0d changes_in_domain_reset=%0d changes_in_all_resets=%0d changes_in_scan=%0d domain_resets_one=%0d domain_resets_two=%0d all_resets=%0d overlaps=%0d resets_in_flight=%0d resets_proc=%0d resets_pix=%0d resets_fab=%0d scan_entries=%0d scan_exits=%0d",
      start_seed, actions, select_hold, changes, changes_at_hold, changes_in_domain_reset, changes_in_all_resets, changes_in_scan,
      domain_resets_one, domain_resets_two, all_resets, overlaps, resets_in_flight, resets_proc, resets_pix, resets_fab,
      scan_entries, scan_exits);

    if (u_proc_monitor.errors + u_pix_monitor.errors == 0 && u_proc_monitor.switches > 0 && u_pix_monitor.switches > 0) begin
      $display("PASS clock mux switch simulation, seed %0d", start_seed);
      $finish;
    end
    $display("FAIL clock mux switch simulation, seed %0d", start_seed);
    $fatal(1);
  end

endmodule
