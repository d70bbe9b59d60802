// Fernbird-MCFI top level

module mcfi #(
  parameter int LANES = 2
) (
  input  logic         proc_clk_120,
  input  logic         proc_clk_100,
  input  logic         pix_clk_120,
  input  logic         pix_clk_100,
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         proc_rst_n,
  input  logic         pix_rst_n,
  input  logic         fab_rst_n,
  input  logic         region_sel,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [63:0]  s_data,
  input  logic         s_last,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arid,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic [3:0]   m_axi_rid,
  output logic         axi_error,
  output logic [31:0]  pix_data,
  output logic         pix_de,
  output logic         pix_hs,
  output logic         pix_vs,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic proc_clk;
  logic pix_clk;
  logic fab_clk_tree;
  logic proc_only_rst_n;
  logic proc_fab_rst_n;
  logic proc_pix_rst_n;
  logic fab_only_rst_n;
  logic fab_proc_rst_n;
  logic pix_only_rst_n;
  logic pix_proc_rst_n;
  logic proc_fab_in_reset;
  logic proc_pix_in_reset;
  logic fab_proc_in_reset;
  logic pix_proc_in_reset;

  mcfi_clocks u_clocks (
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
    .fab_clk           (fab_clk_tree),
    .proc_rst_n        (proc_only_rst_n),
    .proc_fab_rst_n    (proc_fab_rst_n),
    .proc_pix_rst_n    (proc_pix_rst_n),
    .fab_rst_n         (fab_only_rst_n),
    .fab_proc_rst_n    (fab_proc_rst_n),
    .pix_rst_n         (pix_only_rst_n),
    .pix_proc_rst_n    (pix_proc_rst_n),
    .proc_fab_in_reset (proc_fab_in_reset),
    .proc_pix_in_reset (proc_pix_in_reset),
    .fab_proc_in_reset (fab_proc_in_reset),
    .pix_proc_in_reset (pix_proc_in_reset)
  );

  // stream input
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;

  mcfi_stream_in u_stream (
    .fab_clk           (fab_clk_tree),
    .fab_rst_n         (fab_only_rst_n),
    .fab_proc_rst_n    (fab_proc_rst_n),
    .fab_proc_in_reset (fab_proc_in_reset),
    .s_valid           (s_valid),
    .s_ready           (s_ready),
    .s_data            (s_data),
    .s_last            (s_last),
    .proc_clk          (proc_clk),
    .proc_fab_rst_n    (proc_fab_rst_n),
    .proc_fab_in_reset (proc_fab_in_reset),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .test_mode         (scan_mode)
  );

  // parser
  logic        cfg_write;
  logic [7:0]  cfg_index;
  logic [31:0] cfg_data;
  logic        stat_valid;
  logic [23:0] stat_diff_same;
  logic [23:0] stat_diff_adj;
  logic        sof_valid;
  logic        sof_ready;
  logic        vec_valid;
  logic        vec_ready;
  logic [11:0] vec_mvx;
  logic [11:0] vec_mvy;
  logic [3:0]  vec_conf;
  logic        vectors_done;

  logic        frame_start;
  logic        frame_tag;
  logic [7:0]  frame_blocks;
  logic [6:0]  frame_strips;
  logic [19:0] frame_prev_base;
  logic [19:0] frame_next_base;
  logic [10:0] frame_stride;
  logic [8:0]  frame_gain;
  logic [7:0]  frame_phase;
  logic        frame_blend_mode;
  logic [23:0] frame_threshold;
  logic        frame_abandon;
  logic        frame_event;
  logic        frame_event_synced;

  mcfi_parser u_parser (
    .clk            (proc_clk),
    .rst_n          (proc_fab_rst_n),
    .test_mode      (scan_mode),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .frame_abandon  (frame_abandon),
    .frame_blocks   (frame_blocks),
    .frame_strips   (frame_strips),
    .cfg_write      (cfg_write),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .stat_valid     (stat_valid),
    .stat_diff_same (stat_diff_same),
    .stat_diff_adj  (stat_diff_adj),
    .sof_valid      (sof_valid),
    .sof_ready      (sof_ready),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_mvx        (vec_mvx),
    .vec_mvy        (vec_mvy),
    .vec_conf       (vec_conf),
    .vectors_done   (vectors_done)
  );

  // registers
  logic [7:0]  reg_frame_blocks;
  logic [6:0]  reg_frame_strips;
  logic [19:0] reg_fb_base;
  logic [19:0] reg_fb_size;
  logic [10:0] reg_fb_stride;
  logic [8:0]  reg_gain;
  logic        reg_blend_mode;
  logic [23:0] reg_cadence_threshold;
  logic [10:0] h_active;
  logic [10:0] h_total;
  logic [10:0] h_sync_start;
  logic [10:0] h_sync_end;
  logic [10:0] v_active;
  logic [10:0] v_total;
  logic [10:0] v_sync_start;
  logic [10:0] v_sync_end;
  logic        raster_update;
  logic        raster_waiting;

  mcfi_regfile u_regs (
    .clk                   (proc_clk),
    .rst_n                 (proc_only_rst_n),
    .test_mode             (scan_mode),
    .cfg_write             (cfg_write),
    .cfg_index             (cfg_index),
    .cfg_data              (cfg_data),
    .reg_frame_blocks      (reg_frame_blocks),
    .reg_frame_strips      (reg_frame_strips),
    .reg_fb_base           (reg_fb_base),
    .reg_fb_size           (reg_fb_size),
    .reg_fb_stride         (reg_fb_stride),
    .reg_gain              (reg_gain),
    .reg_blend_mode        (reg_blend_mode),
    .reg_cadence_threshold (reg_cadence_threshold),
    .raster_waiting        (raster_waiting),
    .pix_clk               (pix_clk),
    .pix_rst_n             (pix_only_rst_n),
    .h_active              (h_active),
    .h_total               (h_total),
    .h_sync_start          (h_sync_start),
    .h_sync_end            (h_sync_end),
    .v_active              (v_active),
    .v_total               (v_total),
    .v_sync_start          (v_sync_start),
    .v_sync_end            (v_sync_end),
    .raster_update         (raster_update)
  );

  // cadence and scheduling
  logic [4:0] conf;
  logic       region;
  logic       region_change;

  mcfi_cadence u_cadence (
    .clk            (proc_clk),
    .rst_n          (proc_only_rst_n),
    .stat_valid     (stat_valid),
    .stat_diff_same (stat_diff_same),
    .stat_diff_adj  (stat_diff_adj),
    .threshold      (frame_threshold),
    .region         (region),
    .region_change  (region_change),
    .conf           (conf)
  );

  mcfi_scheduler u_sched (
    .clk                   (proc_clk),
    .rst_n                 (proc_only_rst_n),
    .test_mode             (scan_mode),
    .region_sel            (region_sel),
    .frame_event           (frame_event),
    .proc_pix_in_reset     (proc_pix_in_reset),
    .proc_fab_in_reset     (proc_fab_in_reset),
    .sof_valid             (sof_valid),
    .sof_ready             (sof_ready),
    .vectors_done          (vectors_done),
    .conf                  (conf),
    .reg_frame_blocks      (reg_frame_blocks),
    .reg_frame_strips      (reg_frame_strips),
    .reg_fb_base           (reg_fb_base),
    .reg_fb_size           (reg_fb_size),
    .reg_fb_stride         (reg_fb_stride),
    .reg_gain              (reg_gain),
    .reg_blend_mode        (reg_blend_mode),
    .reg_cadence_threshold (reg_cadence_threshold),
    .region                (region),
    .region_change         (region_change),
    .frame_start           (frame_start),
    .frame_tag             (frame_tag),
    .frame_blocks          (frame_blocks),
    .frame_strips          (frame_strips),
    .frame_prev_base       (frame_prev_base),
    .frame_next_base       (frame_next_base),
    .frame_stride          (frame_stride),
    .frame_gain            (frame_gain),
    .frame_phase           (frame_phase),
    .frame_blend_mode      (frame_blend_mode),
    .frame_threshold       (frame_threshold),
    .frame_abandon         (frame_abandon)
  );

  // fetch engine
  logic         ar_valid;
  logic         ar_ready;
  logic [31:5]  ar_addr;
  logic [3:0]   ar_id;
  logic         r_valid;
  logic         r_ready;
  logic [3:0]   r_id;
  logic         r_last;
  logic [127:0] r_data;
  logic [3:0]   fill_write;
  logic [35:0]  fill_addr;
  logic [127:0] fill_data;
  logic [1:0]   read_enable;
  logic [35:0]  read_addr;
  logic [63:0]  read_data_prev;
  logic [63:0]  read_data_next;
  logic         row_ready;
  logic         row_start;
  logic         win_valid;
  logic [3:0]   win_row;
  logic [1:0]   win_part;
  logic [63:0]  win_prev;
  logic [63:0]  win_next;
  logic [37:0]  win_meta;

  mcfi_fetch u_fetch (
    .clk              (proc_clk),
    .rst_n            (proc_fab_rst_n),
    .test_mode        (scan_mode),
    .frame_start      (frame_start),
    .frame_abandon    (frame_abandon),
    .frame_tag        (frame_tag),
    .frame_blocks     (frame_blocks),
    .frame_strips     (frame_strips),
    .frame_prev_base  (frame_prev_base),
    .frame_next_base  (frame_next_base),
    .frame_stride     (frame_stride),
    .frame_gain       (frame_gain),
    .frame_phase      (frame_phase),
    .frame_blend_mode (frame_blend_mode),
    .vec_valid        (vec_valid),
    .vec_ready        (vec_ready),
    .vec_mvx          (vec_mvx),
    .vec_mvy          (vec_mvy),
    .vec_conf         (vec_conf),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          (ar_addr),
    .ar_id            (ar_id),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_id             (r_id),
    .r_last           (r_last),
    .r_data           (r_data),
    .fill_write       (fill_write),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_data_prev   (read_data_prev),
    .read_data_next   (read_data_next),
    .row_ready        (row_ready),
    .row_start        (row_start),
    .win_valid        (win_valid),
    .win_row          (win_row),
    .win_part         (win_part),
    .win_prev         (win_prev),
    .win_next         (win_next),
    .win_meta         (win_meta)
  );

  mcfi_axi_master u_axi (
    .proc_clk          (proc_clk),
    .proc_rst_n        (proc_fab_rst_n),
    .fab_clk           (fab_clk_tree),
    .fab_rst_n         (fab_only_rst_n),
    .fab_proc_rst_n    (fab_proc_rst_n),
    .fab_proc_in_reset (fab_proc_in_reset),
    .proc_fab_in_reset (proc_fab_in_reset),
    .test_mode         (scan_mode),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_addr           (ar_addr),
    .ar_id             (ar_id),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_id              (r_id),
    .r_last            (r_last),
    .r_data            (r_data),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arid        (m_axi_arid),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rid         (m_axi_rid),
    .axi_error         (axi_error)
  );

  mcfi_window_cache u_wcache (
    .clk            (proc_clk),
    .fill_write     (fill_write),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data_prev (read_data_prev),
    .read_data_next (read_data_next)
  );

  // interpolation and blending
  logic         elem_valid;
  logic         elem_ready;
  logic [127:0] elem_data;
  logic         elem_tag;

  // a fab reset clears the fetch engine, so rows it left half sent are dropped
  mcfi_datapath #(.LANES(LANES)) u_datapath (
    .clk        (proc_clk),
    .rst_n      (proc_pix_rst_n),
    .test_mode  (scan_mode),
    .flush      (proc_fab_in_reset),
    .row_ready  (row_ready),
    .row_start  (row_start),
    .win_valid  (win_valid),
    .win_row    (win_row),
    .win_part   (win_part),
    .win_prev   (win_prev),
    .win_next   (win_next),
    .win_meta   (win_meta),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_data  (elem_data),
    .elem_tag   (elem_tag)
  );

  // strip buffer and pixel FIFO
  logic         proc_word_valid;
  logic         proc_word_ready;
  logic [147:0] proc_word;
  logic         pix_fifo_valid;
  logic         pix_word_valid;
  logic         pix_word_ready;
  logic [147:0] pix_word;

  mcfi_strip_buffer u_strip (
    .clk          (proc_clk),
    .rst_n        (proc_pix_rst_n),
    .test_mode    (scan_mode),
    .frame_start  (frame_start),
    .frame_tag    (frame_tag),
    .frame_blocks (frame_blocks),
    .frame_strips (frame_strips),
    .frame_event  (frame_event),
    .elem_valid   (elem_valid),
    .elem_ready   (elem_ready),
    .elem_data    (elem_data),
    .elem_tag     (elem_tag),
    .pixel_valid  (proc_word_valid),
    .pixel_ready  (proc_word_ready),
    .pixel_word   (proc_word)
  );

  mcfi_async_fifo #(.WIDTH(148), .DEPTH_LOG2(3)) u_pixfifo (
    .wr_clk    (proc_clk),
    .wr_rst_n  (proc_pix_rst_n),
    .wr_valid  (proc_word_valid),
    .wr_ready  (proc_word_ready),
    .wr_data   (proc_word),
    .rd_clk    (pix_clk),
    .rd_rst_n  (pix_proc_rst_n),
    .rd_valid  (pix_fifo_valid),
    .rd_ready  (pix_word_ready & ~pix_proc_in_reset),
    .rd_data   (pix_word),
    .test_mode (scan_mode)
  );

  // Hold the video output while proc_clk is in reset, because the cleared write
  // pointer can reach pix_clk as a mixture before the FIFO's own reset.
  assign pix_word_valid = pix_fifo_valid & ~pix_proc_in_reset;

  // video output
  logic pix_frame_event;

  mcfi_video_out u_video (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_only_rst_n),
    .pix_proc_rst_n (pix_proc_rst_n),
    .test_mode      (scan_mode),
    .raster_update  (raster_update),
    .h_active       (h_active),
    .h_total        (h_total),
    .h_sync_start   (h_sync_start),
    .h_sync_end     (h_sync_end),
    .v_active       (v_active),
    .v_total        (v_total),
    .v_sync_start   (v_sync_start),
    .v_sync_end     (v_sync_end),
    .pixel_valid    (pix_word_valid),
    .pixel_ready    (pix_word_ready),
    .pixel_word     (pix_word),
    .pix_data       (pix_data),
    .pix_de         (pix_de),
    .pix_hs         (pix_hs),
    .pix_vs         (pix_vs),
    .frame_event    (pix_frame_event),
    .raster_waiting (raster_waiting)
  );

  // Both ends are reset by either domain. A pix reset clears the source toggle
  // before the proc end's reset, so the event is held while pix_clk is in reset.
  mcfi_pulse_sync u_frame_event_sync (
    .src_clk   (pix_clk),
    .src_rst_n (pix_proc_rst_n),
    .src_pulse (pix_frame_event),
    .dst_clk   (proc_clk),
    .dst_rst_n (proc_pix_rst_n),
    .dst_pulse (frame_event_synced)
  );

  assign frame_event = frame_event_synced & ~proc_pix_in_reset;

  // scan outputs, chains stitched in the flow
  mcfi_scan_out u_scan_out (
    .chain_end (8'd0),
    .scan_mode (scan_mode),
    .scan_out  (scan_out)
  );

endmodule
