// Video output

module mcfi_video_out (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pix_proc_rst_n,
  input  logic         test_mode,
  input  logic         raster_update,
  input  logic [10:0]  h_active,
  input  logic [10:0]  h_total,
  input  logic [10:0]  h_sync_start,
  input  logic [10:0]  h_sync_end,
  input  logic [10:0]  v_active,
  input  logic [10:0]  v_total,
  input  logic [10:0]  v_sync_start,
  input  logic [10:0]  v_sync_end,
  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [147:0] pixel_word,
  output logic [31:0]  pix_data,
  output logic         pix_de,
  output logic         pix_hs,
  output logic         pix_vs,
  output logic         frame_event,
  output logic         raster_waiting
);

  localparam logic [31:0] BLANK_PAIR = 32'h8010_8010;

  logic [10:0] current_h_active;
  logic [10:0] current_h_total;
  logic [10:0] current_h_sync_start;
  logic [10:0] current_h_sync_end;
  logic [10:0] current_v_active;
  logic [10:0] current_v_total;
  logic [10:0] current_v_sync_start;
  logic [10:0] current_v_sync_end;
  logic        raster_pending;
  logic        raster_load;
  logic        waiting;
  logic        raster_clk;
  logic [10:0] pair;
  logic [10:0] line;
  logic [11:0] pair_next;
  logic [11:0] line_next;
  logic        line_end;
  logic        frame_end;
  logic        line_clk;
  logic        active_pair;
  logic        active;
  logic        last_active;
  logic        after_event;
  logic        parity;
  logic        line_blank;
  logic        word_parity;
  logic [10:0] word_line;
  logic [8:0]  word_element;
  logic [8:0]  place_element;
  logic        other_parity;
  logic        earlier;
  logic        stale;
  logic        match;
  logic        show;
  logic [31:0] word_pair;
  logic [31:0] data_next;

  // Load the raster registers when the raster wraps to line 0. After a
  // reset the raster waits at line 0 for the set that the register file
  // sends again, so a lone pix reset keeps the configured raster.
  assign raster_load = (frame_end & (raster_pending | raster_update)) | (waiting & raster_update);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      raster_pending <= 1'b0;
      waiting <= 1'b1;
    end else begin
      raster_pending <= (raster_pending | raster_update) & ~frame_end & ~waiting;
      if (raster_update) begin
        waiting <= 1'b0;
      end
    end
  end

  assign raster_waiting = waiting;

  mcfi_clock_gate u_raster_gate (
    .clk         (pix_clk),
    .enable      (raster_load),
    .test_enable (test_mode),
    .gated_clk   (raster_clk)
  );

  always_ff @(posedge raster_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      current_h_active <= 11'd683;
      current_h_total <= 11'd750;
      current_h_sync_start <= 11'd700;
      current_h_sync_end <= 11'd720;
      current_v_active <= 11'd768;
      current_v_total <= 11'd790;
      current_v_sync_start <= 11'd772;
      current_v_sync_end <= 11'd776;
    end else begin
      current_h_active <= h_active;
      current_h_total <= h_total;
      current_h_sync_start <= h_sync_start;
      current_h_sync_end <= h_sync_end;
      current_v_active <= v_active;
      current_v_total <= v_total;
      current_v_sync_start <= v_sync_start;
      current_v_sync_end <= v_sync_end;
    end
  end

  // count pairs and lines
  assign pair_next = {1'b0, pair} + 12'd1;
  assign line_next = {1'b0, line} + 12'd1;
  assign line_end = pair_next >= {1'b0, current_h_total};
  assign frame_end = line_end & (line_next >= {1'b0, current_v_total});

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pair <= '0;
    end else if (line_end | waiting) begin
      pair <= '0;
    end else begin
      pair <= pair_next[10:0];
    end
  end

  mcfi_clock_gate u_line_gate (
    .clk         (pix_clk),
    .enable      (line_end & ~waiting),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      line <= '0;
    end else if (frame_end) begin
      line <= '0;
    end else begin
      line <= line_next[10:0];
    end
  end

  // mark the last active pair of the frame
  assign active_pair = pair < current_h_active;
  assign active = active_pair & (line < current_v_active) & ~waiting;
  assign last_active = (pair_next == {1'b0, current_h_active}) & (line_next == {1'b0, current_v_active}) & ~waiting;

  // The frame start event leaves reset with the parity, so that an event that
  // the parity misses at the release edge of pix_proc_rst_n never reaches proc_clk.
  always_ff @(posedge pix_clk or negedge pix_proc_rst_n) begin
    if (!pix_proc_rst_n) begin
      frame_event <= 1'b0;
    end else begin
      frame_event <= last_active;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      after_event <= 1'b0;
    end else begin
      if (frame_end) begin
        after_event <= 1'b0;
      end else if (last_active) begin
        after_event <= 1'b1;
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_proc_rst_n) begin
    if (!pix_proc_rst_n) begin
      parity <= 1'b0;
    end else if (last_active) begin
      parity <= ~parity;
    end
  end

  // Place the raster between elements. Outside the active pairs every
  // element of the line is earlier, and after the frame start event only
  // the other parity is stale, so the next frame's first words can wait.
  assign word_parity = pixel_word[147];
  assign word_line = pixel_word[146:136];
  assign word_element = {1'b0, pixel_word[135:128]};
  assign place_element = active_pair ? pair[10:2] : 9'h1ff;
  assign other_parity = word_parity != parity;
  assign earlier = (word_line < line) | ((word_line == line) & (word_element < place_element));
  assign stale = other_parity | (~after_event & earlier);
  assign match = ~other_parity & (word_line == line) & (word_element == pair[10:2]);

  // show a word that arrived in time, otherwise blank to the next element
  assign show = active & pixel_valid & match & (~line_blank | (pair[1:0] == 2'd0));

  // pop a stale word, a used word, or a word that came late
  assign pixel_ready = pixel_valid & (stale | (active & match & ((pair[1:0] == 2'd3) | ~show)));

  always_comb begin
    case (pair[1:0])
      2'd1: word_pair = pixel_word[63:32];
      2'd2: word_pair = pixel_word[95:64];
      2'd3: word_pair = pixel_word[127:96];
      default: word_pair = pixel_word[31:0];
    endcase
  end

  always_comb begin
    if (show) begin
      data_next = word_pair;
    end else if (active) begin
      data_next = BLANK_PAIR;
    end else begin
      data_next = '0;
    end
  end

  // register the pixel bus
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      line_blank <= 1'b0;
      pix_data <= '0;
      pix_de <= 1'b0;
      pix_hs <= 1'b0;
      pix_vs <= 1'b0;
    end else begin
      line_blank <= active & ~show;
      pix_data <= data_next;
      pix_de <= active;
      pix_hs <= (pair >= current_h_sync_start) & (pair < current_h_sync_end) & ~waiting;
      pix_vs <= (line >= current_v_sync_start) & (line < current_v_sync_end) & ~waiting;
    end
  end

endmodule
