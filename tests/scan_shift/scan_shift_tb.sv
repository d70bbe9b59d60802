// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;
  localparam int MIN_OVERLAP = 64;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 10.0;

  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;
  wire          s_ready;
  wire          m_axi_arvalid;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arid;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire          m_axi_rready;
  wire  [31:0]  pix_data;
  wire          pix_de;
  wire          pix_hs;
  wire          pix_vs;

  // Hold the functional clocks low and the resets released
  mcfi dut (
    .proc_clk_120  (1'b0),
    .proc_clk_100  (1'b0),
    .pix_clk_120   (1'b0),
    .pix_clk_100   (1'b0),
    .fab_clk       (1'b0),
    .scan_clk      (scan_clk),
    .proc_rst_n    (1'b1),
    .pix_rst_n     (1'b1),
    .fab_rst_n     (1'b1),
    .region_sel    (1'b0),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  integer       seed;
  integer       state [CHAINS];
  integer       length [CHAINS];
  integer       measured [CHAINS];
  integer       cycles;
  integer       errors = 0;
  logic [7:0]   sent [MAX_CYCLES];
  logic [7:0]   seen [MAX_CYCLES];

  // Check scan_out low outside scan_mode
  task automatic check_blocked(input integer count, input string when);
    integer index;
    integer random;
    for (index = 0; index < count; index++) begin
      @(negedge scan_clk);
      if (scan_out !== 8'h00) begin
        $display("ERROR scan_out is %b with scan_mode low, %s", scan_out, when);
        errors++;
      end
      random = $random(seed);
      scan_in = random[7:0];
    end
    $display("scan_out low for %0d cycles with scan_mode low, %s", count, when);
  endtask

  // Find the delay from scan_in to scan_out of one chain
  function automatic integer delay_of(input integer chain);
    integer delay;
    integer cycle;
    logic   match;
    for (delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      match = 1;
      for (cycle = delay; cycle < cycles && match; cycle++) begin
        match = seen[cycle][chain] === sent[cycle - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    integer chain;
    integer cycle;
    integer longest;
    integer expected;
    integer random;
    logic [7:0] pattern;

    // Read the seed and the expected lengths
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected)) begin
        $display("ERROR no expected length for chain %0d", chain);
        $display("FAIL scan shift: missing plusargs");
        $finish;
      end
      length[chain] = expected;
      if (expected > longest) begin
        longest = length[chain];
      end
      state[chain] = seed * 7919 + chain;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("seed %0d, longest chain %0d, %0d shift cycles", seed, longest, cycles);

    // Check the output gates before scan_mode
    check_blocked(4, "before the shift");

    // Enter scan_mode and let the clock gate latches settle
    @(negedge scan_clk);
    scan_mode = 1;
    scan_en = 1;
    scan_in = 0;
    repeat (2) @(negedge scan_clk);

    // Shift one random bit a chain each cycle
    for (cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain++) begin
        random = state[chain];
        pattern[chain] = $random(random) >> 16;
        state[chain] = random;
      end
      sent[cycle] = pattern;
      scan_in = pattern;
      if (cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d at %0d ns", cycle, cycles, $time);
      end
      @(negedge scan_clk);
    end
    $display("shift done at %0d ns", $time);

    // Leave scan_mode with the chains full
    scan_mode = 0;
    scan_en = 0;
    check_blocked(8, "after the shift");

    // Compare each chain's delay with its length
    for (chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = delay_of(chain);
      if (measured[chain] == length[chain]) begin
        $display("chain %0d: %0d flip-flops, delay %0d cycles", chain, length[chain], measured[chain]);
      end else if (measured[chain] < 0) begin
        $display("ERROR chain %0d: %0d flip-flops, but scan_out follows scan_in at no delay", chain, length[chain]);
        errors++;
      end else begin
        $display("ERROR chain %0d: %0d flip-flops, but delay %0d cycles", chain, length[chain], measured[chain]);
        errors++;
      end
    end

    if (errors) begin
      $display("FAIL scan shift: errors found, %0d in all", errors);
    end else begin
      $display("PASS scan shift: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
