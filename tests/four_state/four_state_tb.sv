// Four-state reset simulation

`timescale 1ps/1ps

module four_state_tb;

  // Source periods in ps
  localparam longint PROC_120 = 8333;
  localparam longint PROC_100 = 10000;
  localparam longint PIX_120 = 14064;
  localparam longint PIX_100 = 16877;
  localparam longint FAB = 10000;
  localparam longint SCAN = 20000;
  localparam longint RESET_LENGTH = 150000;
  localparam longint RUN_LENGTH = 25000000;

  logic         proc_clk_120 = 0;
  logic         proc_clk_100 = 0;
  logic         pix_clk_120 = 0;
  logic         pix_clk_100 = 0;
  logic         fab_clk = 0;
  logic         scan_clk = 0;
  logic         proc_rst_n;
  logic         pix_rst_n;
  logic         fab_rst_n;
  logic         region_sel = 0;
  logic         s_valid = 0;
  logic [63:0]  s_data = 'x;
  logic         s_last = 'x;
  logic         m_axi_arready = 1;
  logic         m_axi_rvalid = 0;
  logic [127:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 'x;
  logic [3:0]   m_axi_rid = 'x;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 'x;

  wire          s_ready;
  wire          m_axi_arvalid;
  wire [31:0]   m_axi_araddr;
  wire [7:0]    m_axi_arlen;
  wire [2:0]    m_axi_arsize;
  wire [1:0]    m_axi_arburst;
  wire [3:0]    m_axi_arid;
  wire [3:0]    m_axi_arcache;
  wire [2:0]    m_axi_arprot;
  wire          m_axi_rready;
  wire          axi_error;
  wire [31:0]   pix_data;
  wire          pix_de;
  wire          pix_hs;
  wire          pix_vs;
  wire [7:0]    scan_out;

  int    seed = 1;
  int    first_seed;
  string never_reset = "";
  bit    seeded = 0;
  bit    checking = 0;
  int    errors = 0;
  longint samples = 0;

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
    .s_valid       (s_valid),
    .s_ready       (s_ready),
    .s_data        (s_data),
    .s_last        (s_last),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rid     (m_axi_rid),
    .axi_error     (axi_error),
    .pix_data      (pix_data),
    .pix_de        (pix_de),
    .pix_hs        (pix_hs),
    .pix_vs        (pix_vs),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Random phases from the seed
  function automatic longint pick(input longint low, input longint high);
    return low + ({$random(seed)} % (high - low + 1));
  endfunction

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

  `SOURCE(proc_clk_120, PROC_120)
  `SOURCE(proc_clk_100, PROC_100)
  `SOURCE(pix_clk_120, PIX_120)
  `SOURCE(pix_clk_100, PIX_100)
  `SOURCE(fab_clk, FAB)
  `SOURCE(scan_clk, SCAN)

  // Check the control outputs every 100 ps once the resets have ended
  always #100 begin
    if (checking) begin
      samples++;
      if (^{s_ready, m_axi_arvalid, m_axi_rready, axi_error, pix_de, pix_hs, pix_vs, scan_out} === 1'bx) begin
        errors++;
        if (errors <= 10) begin
          $display("%0t ps: ERROR unknown control output: s_ready %b m_axi_arvalid %b m_axi_rready %b axi_error %b pix_de %b pix_hs %b pix_vs %b scan_out %b",
            $time, s_ready, m_axi_arvalid, m_axi_rready, axi_error, pix_de, pix_hs, pix_vs, scan_out);
        end
      end
    end
  end

  // Count output activity
  int s_ready_rises = 0;
  int pix_hs_rises = 0;

  always @(posedge s_ready) if (checking) s_ready_rises++;
  always @(posedge pix_hs) if (checking) pix_hs_rises++;

  // Send one packet beat on fab_clk
  task automatic send(input logic [63:0] data, input logic last);
    @(negedge fab_clk);
    s_valid = 1;
    s_data = data;
    s_last = last;
    do begin
      @(posedge fab_clk);
    end while (s_ready !== 1);
    #1;
    s_valid = 0;
    s_data = 'x;
    s_last = 'x;
  endtask

  // Configuration packet
  task automatic configure(input logic [7:0] index, input logic [31:0] value);
    send({8'h02, index, 48'd0}, 0);
    send({32'd0, value}, 1);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("never_reset=%s", never_reset));
    if (never_reset != "" && never_reset != "proc" && never_reset != "pix" && never_reset != "fab") begin
      $fatal(1, "unknown never_reset %0s, use proc, pix or fab", never_reset);
    end
    first_seed = seed;
    region_sel = seed % 2;
    void'($value$plusargs("region_sel=%d", region_sel));
    seeded = 1;
    $display("seed %0d, region_sel %0d%0s", first_seed, region_sel,
      never_reset == "" ? "" : $sformatf(", bad input: %0s_rst_n never asserted", never_reset));

    // Assert the resets from time 0, except one left released for the bad input.
    // The resets are declared without a value, because the cell primitives of a gate
    // netlist take a declared 0 that is overwritten at time 0 as a reset.
    proc_rst_n = never_reset == "proc";
    pix_rst_n = never_reset == "pix";
    fab_rst_n = never_reset == "fab";

    // All resets for their minimum length
    #(RESET_LENGTH);
    proc_rst_n = 1;
    pix_rst_n = 1;
    fab_rst_n = 1;
    checking = 1;
    $display("%0t ps: resets released, checking control outputs", $time);

    // Send the packets in a process of their own, so that the run ends on time even if s_ready never rises
    fork
      begin
        // A few configuration packets, payloads unknown between beats
        #(pick(100000, 300000));
        configure(8'h05, 32'd128);
        configure(8'h06, 32'd1);
        configure(8'h10, 32'd683);

        // Write V_SYNC_END to start the raster
        configure(8'h17, 32'd776);
        $display("%0t ps: four configuration packets sent, %0d errors", $time, errors);
      end
    join_none

    #(RUN_LENGTH - RESET_LENGTH);
    $display("%0t ps: %0d samples, %0d with an unknown control output, s_ready rose %0d times, pix_hs %0d times",
      $time, samples, errors, s_ready_rises, pix_hs_rises);

    // Pass only if the raster ran, so that the pixel outputs were seen to move
    if (errors == 0 && samples > 0 && pix_hs_rises > 0) begin
      $display("PASS four-state simulation, seed %0d", first_seed);
      $finish;
    end
    $display("FAIL four-state simulation, seed %0d", first_seed);
    $fatal(1);
  end

endmodule
