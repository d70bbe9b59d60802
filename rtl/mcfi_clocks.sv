// Clocks and resets

module mcfi_clocks (
  input  logic proc_clk_120,
  input  logic proc_clk_100,
  input  logic pix_clk_120,
  input  logic pix_clk_100,
  input  logic fab_clk_in,
  input  logic scan_clk,
  input  logic raw_proc_rst_n,
  input  logic raw_pix_rst_n,
  input  logic raw_fab_rst_n,
  input  logic region_sel,
  input  logic scan_mode,
  output logic proc_clk,
  output logic pix_clk,
  output logic fab_clk,
  output logic proc_rst_n,
  output logic proc_fab_rst_n,
  output logic proc_pix_rst_n,
  output logic fab_rst_n,
  output logic fab_proc_rst_n,
  output logic pix_rst_n,
  output logic pix_proc_rst_n,
  output logic proc_fab_in_reset,
  output logic proc_pix_in_reset,
  output logic fab_proc_in_reset,
  output logic pix_proc_in_reset
);

  logic mux_rst_n;
  logic proc_fab_running;
  logic proc_pix_running;
  logic fab_proc_running;
  logic pix_proc_running;

  // mux flops reset only by all three resets together, and held in scan
  assign mux_rst_n = (raw_proc_rst_n | raw_pix_rst_n | raw_fab_rst_n) & ~scan_mode;

  mcfi_clock_mux u_proc_mux (
    .clk_a     (proc_clk_120),
    .clk_b     (proc_clk_100),
    .select_b  (region_sel),
    .mux_rst_n (mux_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (proc_clk)
  );

  mcfi_clock_mux u_pix_mux (
    .clk_a     (pix_clk_120),
    .clk_b     (pix_clk_100),
    .select_b  (region_sel),
    .mux_rst_n (mux_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pix_clk)
  );

  mcfi_clock_test_mux u_fab_mux (
    .functional_clk (fab_clk_in),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (fab_clk)
  );

  // proc domain
  // A reset of another domain reaches a shared reset through a status synchronizer,
  // so it asserts at an edge and no flip-flop on the own reset sees its fan-in change between edges.
  // Each status reads as in reset during its own domain's reset, so a shared reset is
  // never released before the status has seen the other reset.
  mcfi_reset_sync u_proc_reset (
    .clk       (proc_clk),
    .rst_n_in  (raw_proc_rst_n),
    .hold_n    (1'b1),
    .test_mode (scan_mode),
    .rst_n_out (proc_rst_n)
  );

  mcfi_sync2 #(.WIDTH(2)) u_proc_status (
    .clk   (proc_clk),
    .rst_n (proc_rst_n),
    .d     ({raw_pix_rst_n, raw_fab_rst_n}),
    .q     ({proc_pix_running, proc_fab_running})
  );

  assign proc_pix_in_reset = ~proc_pix_running;
  assign proc_fab_in_reset = ~proc_fab_running;

  mcfi_reset_sync u_proc_fab_reset (
    .clk       (proc_clk),
    .rst_n_in  (raw_proc_rst_n),
    .hold_n    (proc_fab_running),
    .test_mode (scan_mode),
    .rst_n_out (proc_fab_rst_n)
  );

  mcfi_reset_sync u_proc_pix_reset (
    .clk       (proc_clk),
    .rst_n_in  (raw_proc_rst_n),
    .hold_n    (proc_pix_running),
    .test_mode (scan_mode),
    .rst_n_out (proc_pix_rst_n)
  );

  // fab domain
  mcfi_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (raw_fab_rst_n),
    .hold_n    (1'b1),
    .test_mode (scan_mode),
    .rst_n_out (fab_rst_n)
  );

  mcfi_sync2 u_fab_status (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (raw_proc_rst_n),
    .q     (fab_proc_running)
  );

  assign fab_proc_in_reset = ~fab_proc_running;

  mcfi_reset_sync u_fab_proc_reset (
    .clk       (fab_clk),
    .rst_n_in  (raw_fab_rst_n),
    .hold_n    (fab_proc_running),
    .test_mode (scan_mode),
    .rst_n_out (fab_proc_rst_n)
  );

  // pix domain
  mcfi_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (raw_pix_rst_n),
    .hold_n    (1'b1),
    .test_mode (scan_mode),
    .rst_n_out (pix_rst_n)
  );

  mcfi_sync2 u_pix_status (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (raw_proc_rst_n),
    .q     (pix_proc_running)
  );

  assign pix_proc_in_reset = ~pix_proc_running;

  mcfi_reset_sync u_pix_proc_reset (
    .clk       (pix_clk),
    .rst_n_in  (raw_pix_rst_n),
    .hold_n    (pix_proc_running),
    .test_mode (scan_mode),
    .rst_n_out (pix_proc_rst_n)
  );

endmodule
