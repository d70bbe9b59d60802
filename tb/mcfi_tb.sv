// Fernbird-MCFI top-level testbench
`timescale 1ns/1ps

module mcfi_tb;

  localparam int STREAM_BEATS = 8192;
  localparam int MEMORY_WORDS = 32768;
  localparam int EXPECTED_WORDS = 131072;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_EVENTS = 32;
  localparam int PERIOD_PAIRS = 65536;
  localparam int READ_SLOTS = 64;
  localparam int MAX_CASES = 8;
  localparam logic [31:0] BLANK_PAIR = 32'h80108010;
  localparam logic [127:0] POISON = {4{32'hDEADBEEF}};

  // setup words
  localparam int SETUP_REGION = 0;
  localparam int SETUP_FRAMES = 1;
  localparam int SETUP_BEATS = 2;
  localparam int SETUP_RASTER = 3;
  localparam int SETUP_MEMORY_BASE = 11;
  localparam int SETUP_MEMORY_SPAN = 12;
  localparam int SETUP_EVENTS = 13;
  localparam int SETUP_STREAM_GAP = 14;
  localparam int SETUP_ARREADY_LOW = 15;
  localparam int SETUP_READ_IDLE = 16;
  localparam int SETUP_LATENCY = 17;
  localparam int SETUP_JITTER = 18;
  localparam int SETUP_WORKLOAD = 19;
  localparam int SETUP_WATCHDOG = 20;
  localparam int SETUP_PAIRS = 21;
  localparam int SETUP_SEGMENT_SPACING = 22;
  localparam int SETUP_SEGMENT_LENGTH = 23;
  localparam int SETUP_RASTER_AFTER = 24;
  localparam int SETUP_RESPONSES = 32;

  // events
  localparam int EVENT_RESET = 1;
  localparam int EVENT_REGION = 2;
  localparam int EVENT_STALL = 3;
  localparam int EVENT_RASTER = 4;
  localparam int EVENT_SCAN = 5;
  localparam int EVENT_RESPONSE = 6;
  localparam int TRIGGER_DELAY = 0;
  localparam int TRIGGER_BEAT = 1;
  localparam int TRIGGER_READ = 2;
  localparam int TRIGGER_FRAME_EVENT = 3;
  localparam int TRIGGER_MID_BURST = 4;
  localparam int TRIGGER_ADDRESS_WAIT = 5;
  localparam int TRIGGER_BEFORE_EDGE = 6;
  localparam int TRIGGER_BEFORE_EVENT = 7;
  localparam int RESET_PROC = 1;
  localparam int RESET_FAB = 2;
  localparam int RESET_PIX = 4;
  localparam int RESET_OVERLAP = 8;
  localparam int HOLD_ARREADY = 16;
  localparam int HOLD_READ_DATA = 32;
  localparam int STALE_ERROR = 64;
  localparam int FLAG_SET = 128;
  localparam int SCAN_CAPTURE = 256;
  localparam int STALL_PAST_EVENT = 32'h20000;

  // read responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_EXOKAY = 2'b01;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;
  localparam int ONE_BEAT = 65536;

  // workload: the vector queue holds 24, so timing starts at the 25th
  localparam int WORKLOAD_FIRST = 25;

  // Ports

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

  logic s_valid = 0;
  wire s_ready;
  logic [63:0] s_data = 0;
  logic s_last = 0;

  wire m_axi_arvalid;
  logic m_axi_arready = 0;
  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire [3:0] m_axi_arid;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  logic m_axi_rvalid = 0;
  wire m_axi_rready;
  logic [127:0] m_axi_rdata = 0;
  logic [1:0] m_axi_rresp = 0;
  logic m_axi_rlast = 0;
  logic [3:0] m_axi_rid = 0;

  wire axi_error;

  wire [31:0] pix_data;
  wire pix_de;
  wire pix_hs;
  wire pix_vs;

  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  mcfi dut (
    .proc_clk_120(proc_clk_120),
    .proc_clk_100(proc_clk_100),
    .pix_clk_120(pix_clk_120),
    .pix_clk_100(pix_clk_100),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .proc_rst_n(proc_rst_n),
    .pix_rst_n(pix_rst_n),
    .fab_rst_n(fab_rst_n),
    .region_sel(region_sel),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .s_data(s_data),
    .s_last(s_last),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arid(m_axi_arid),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rid(m_axi_rid),
    .axi_error(axi_error),
    .pix_data(pix_data),
    .pix_de(pix_de),
    .pix_hs(pix_hs),
    .pix_vs(pix_vs),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers

  function automatic int unsigned random_below(ref logic [63:0] state, input int unsigned limit);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    if (limit == 0) return 0;
    return 32'((state * 64'h2545F4914F6CDD1D) >> 32) % limit;
  endfunction

  function automatic logic [63:0] seed_state(input int unsigned seed, input int unsigned stream);
    return 64'(seed) * 64'h9E3779B97F4A7C15 + 64'(stream) * 64'hD1B54A32D192ED03 + 64'h1;
  endfunction

  // Comma-separated plusarg lists

  function automatic int list_count(input string text);
    int count = 1;
    for (int index = 0; index < text.len(); index++) if (text[index] == ",") count++;
    return count;
  endfunction

  function automatic string list_field(input string text, input int number);
    int field = 0;
    int start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (field == number) return text.substr(start, index - 1);
        field++;
        start = index + 1;
      end
    end
    return "";
  endfunction

  function automatic int unsigned first_seed();
    string text;
    if (!$value$plusargs("seed=%s", text)) return 1;
    return list_field(text, 0).atoi();
  endfunction

  // Clocks: own periods, random phases from the first case's seed

  localparam real PROC_120_PERIOD = 8.333;
  localparam real PROC_100_PERIOD = 10.0;
  localparam real PIX_120_PERIOD = 14.064;
  localparam real PIX_100_PERIOD = 16.877;
  localparam real FAB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 20.0;

  function automatic real clock_phase(input int unsigned index, input real period);
    logic [63:0] state = seed_state(first_seed(), 100 + index);
    return period * real'(random_below(state, 1000)) / 1000.0;
  endfunction

  real fab_phase = 0.0;

  // scan_clk held low stops every clock tree while scan_mode is 1
  bit scan_clock_held = 0;
  bit clocks_frozen = 0;
  bit raster_paused = 0;

  // A held source stays low and keeps its phase, so that it restarts on its own edges.
  bit sources_held = 0;

  initial begin
    bit phase = 0;
    #(clock_phase(0, PROC_120_PERIOD));
    forever begin
      #(PROC_120_PERIOD / 2.0) phase = ~phase;
      proc_clk_120 = phase & ~sources_held;
    end
  end

  initial begin
    bit phase = 0;
    #(clock_phase(1, PROC_100_PERIOD));
    forever begin
      #(PROC_100_PERIOD / 2.0) phase = ~phase;
      proc_clk_100 = phase & ~sources_held;
    end
  end

  initial begin
    bit phase = 0;
    #(clock_phase(2, PIX_120_PERIOD));
    forever begin
      #(PIX_120_PERIOD / 2.0) phase = ~phase;
      pix_clk_120 = phase & ~sources_held;
    end
  end

  initial begin
    bit phase = 0;
    #(clock_phase(3, PIX_100_PERIOD));
    forever begin
      #(PIX_100_PERIOD / 2.0) phase = ~phase;
      pix_clk_100 = phase & ~sources_held;
    end
  end

  initial begin
    bit phase = 0;
    fab_phase = clock_phase(4, FAB_PERIOD);
    #(fab_phase);
    forever begin
      #(FAB_PERIOD / 2.0) phase = ~phase;
      fab_clk = phase & ~sources_held;
    end
  end

  initial begin
    #(clock_phase(5, SCAN_PERIOD));
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk & ~scan_clock_held;
  end

  // Case data

  string test_name = "basic_120";
  string case_dir = "";
  string case_names [MAX_CASES];
  int unsigned case_seeds [MAX_CASES];
  int case_total = 0;
  int case_number = 0;
  int unsigned case_seed = 1;
  logic [31:0] setup [0:63];
  logic [67:0] stream [0:STREAM_BEATS-1];
  logic [127:0] memory [0:MEMORY_WORDS-1];
  logic [31:0] expected [0:EXPECTED_WORDS-1];
  logic [31:0] frame_table [0:4*MAX_FRAMES-1];
  logic [31:0] event_table [0:4*MAX_EVENTS-1];
  bit loaded = 0;

  int frame_count = 0;
  int beat_count = 0;
  int event_total = 0;
  int h_active = 0;
  int h_total = 0;
  int h_sync_start = 0;
  int h_sync_end = 0;
  int v_active = 0;
  int v_total = 0;
  int v_sync_start = 0;
  int v_sync_end = 0;
  int frame_pairs = 0;
  logic [31:0] memory_base = 0;
  int memory_span = 0;
  longint unsigned segment_spacing = 1;
  longint unsigned segment_length = 1;

  function automatic int frame_first(input int frame);
    return int'(frame_table[4 * frame]);
  endfunction

  function automatic int frame_start_beat(input int frame);
    return int'(frame_table[4 * frame + 1]);
  endfunction

  // Failure and finish

  int error_count = 0;
  int case_errors = 0;
  int underflow_pairs = 0;
  int underflow_total = 0;
  bit finished = 0;

  function automatic string now();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("%s underflow: %0d blank pairs in active video in all", now(), underflow_total + underflow_pairs);
    if (error_count == 0) begin
      $display("%s all checks of %0d cases passed", now(), case_total);
      $display("BENCH PASS");
    end else begin
      $display("%s BENCH FAIL %0d errors", now(), error_count);
    end
    $finish;
  endtask

  function automatic void error(input string message);
    error_count++;
    $display("%s ERROR %s", now(), message);
  endfunction

  always @(posedge fab_clk) begin
    if (error_count >= 10 && !finished) finish_run();
  end

  // Frame accounting

  int want = 0;
  bit blank_allowed = 1;
  bit excused [MAX_FRAMES];
  string excuse_reason [MAX_FRAMES];
  bit late [MAX_FRAMES];
  int periods_judged = 0;
  int frames_matched = 0;

  function automatic void excuse(input int first, input int last, input string reason);
    for (int frame = first; frame <= last && frame < frame_count; frame++) begin
      if (!excused[frame]) begin
        excused[frame] = 1;
        excuse_reason[frame] = reason;
      end
    end
  endfunction

  // Loading

  // Read the case list, with one seed for each case or a single seed for all
  function automatic bit read_case_list();
    string names;
    string seeds;
    int seed_total = 1;
    if (!$value$plusargs("test=%s", names)) names = "basic_120";
    if (!$value$plusargs("seed=%s", seeds)) seeds = "1";
    case_total = list_count(names);
    seed_total = list_count(seeds);
    if (case_total > MAX_CASES || (seed_total != 1 && seed_total != case_total)) return 0;
    for (int number = 0; number < case_total; number++) begin
      case_names[number] = list_field(names, number);
      case_seeds[number] = list_field(seeds, seed_total == 1 ? 0 : number).atoi();
    end
    return 1;
  endfunction

  // Read the cases from tests/cases, or from the folder that +cases names
  function automatic bit load_case();
    string case_root;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case_dir = {case_root, "/", test_name};
    for (int index = 0; index < 64; index++) setup[index] = 0;
    for (int index = 0; index < MEMORY_WORDS; index++) memory[index] = POISON;
    for (int index = 0; index < 4 * MAX_FRAMES; index++) frame_table[index] = 0;
    for (int index = 0; index < 4 * MAX_EVENTS; index++) event_table[index] = 0;
    $readmemh({case_dir, "/setup.hex"}, setup);
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/memory.hex"}, memory);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/frames.hex"}, frame_table);
    $readmemh({case_dir, "/events.hex"}, event_table);

    frame_count = int'(setup[SETUP_FRAMES]);
    beat_count = int'(setup[SETUP_BEATS]);
    event_total = int'(setup[SETUP_EVENTS]);
    h_active = int'(setup[SETUP_RASTER + 0]);
    h_total = int'(setup[SETUP_RASTER + 1]);
    h_sync_start = int'(setup[SETUP_RASTER + 2]);
    h_sync_end = int'(setup[SETUP_RASTER + 3]);
    v_active = int'(setup[SETUP_RASTER + 4]);
    v_total = int'(setup[SETUP_RASTER + 5]);
    v_sync_start = int'(setup[SETUP_RASTER + 6]);
    v_sync_end = int'(setup[SETUP_RASTER + 7]);
    frame_pairs = int'(setup[SETUP_PAIRS]);
    memory_base = setup[SETUP_MEMORY_BASE];
    memory_span = int'(setup[SETUP_MEMORY_SPAN]);
    segment_spacing = longint'(setup[SETUP_SEGMENT_SPACING]);
    segment_length = longint'(setup[SETUP_SEGMENT_LENGTH]);
    region_sel = setup[SETUP_REGION][0];

    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      excused[frame] = 0;
      excuse_reason[frame] = "";
      late[frame] = 0;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_table[4 * frame + 3][0]) excuse(frame, frame, "the stream cuts its vectors short");
      late[frame] = frame_table[4 * frame + 3][1];
    end

    if (frame_count == 0 || frame_count > MAX_FRAMES || frame_pairs != h_active * v_active
        || frame_pairs > PERIOD_PAIRS || frame_count * frame_pairs > EXPECTED_WORDS
        || segment_length == 0 || segment_length % 4096 != 0 || segment_spacing < segment_length
        || int'(setup[SETUP_RASTER_AFTER]) != h_active || int'(setup[SETUP_RASTER_AFTER + 4]) != v_active)
      return 0;
    $display("%s case %s (%0d of %0d, seed %0d): %0d frames, %0d stream beats, %0d events, raster %0dx%0d of %0dx%0d, %s",
             now(), test_name, case_number + 1, case_total, case_seed, frame_count, beat_count, event_total,
             h_active, v_active, h_total, v_total, region_sel ? "100 Hz" : "120 Hz");
    loaded = 1;
    return 1;
  endfunction

  // Stream source

  logic [63:0] source_random = 0;
  int source_beat = 0;
  int source_stop_beat = -1;
  bit source_stopped = 0;
  bit source_accepted = 0;
  bit source_in_reset = 0;
  int gate_beat = -1;
  int gate_event_base = 0;
  int beats_accepted = 0;
  int last_beat_accepted = -1;
  realtime workload_first_time = 0;
  realtime workload_last_time = 0;
  real workload_blocks = 0.0;
  real workload_span = 0.0;

  int event_count = 0;
  realtime last_event_time = 0;

  function automatic int next_packet(input int beat);
    if (beat == 0 || stream[beat - 1][64]) return beat;
    while (beat < beat_count && !stream[beat][64]) beat++;
    return beat + 1;
  endfunction

  function automatic bit gate_closed();
    if (gate_beat < 0 || source_beat != gate_beat) return 0;
    if (event_count > gate_event_base && $realtime >= last_event_time + 300.0) begin
      gate_beat = -1;
      return 0;
    end
    return 1;
  endfunction

  // Judge the ports only once the resets held from time 0 have reached every flop.
  bit ports_armed = 0;

  initial #100.0 ports_armed = 1;

  always @(posedge fab_clk) begin
    if (loaded && s_valid && s_ready && !clocks_frozen) begin
      if (!fab_rst_n || !proc_rst_n) error($sformatf("stream beat %0d accepted while in reset", source_beat));
      source_accepted = 1;
      beats_accepted++;
      last_beat_accepted = source_beat;
      if (setup[SETUP_WORKLOAD] != 0) begin
        if (source_beat == frame_start_beat(0) + 2 * WORKLOAD_FIRST) workload_first_time = $realtime;
        if (source_beat == frame_start_beat(0) + 2 * int'(setup[SETUP_WORKLOAD])) workload_last_time = $realtime;
      end
      if (source_beat == source_stop_beat) source_stopped = 1;
      source_beat++;
    end
  end


  bit source_presenting = 0;

  always @(negedge fab_clk) begin
    if (clocks_frozen) begin
      // hold every input as it was
    end else if (!loaded || !fab_rst_n) begin
      if (loaded && !source_in_reset) source_beat = next_packet(source_beat);
      source_in_reset = loaded;
      source_presenting = 0;
      source_accepted = 0;
      s_valid <= 0;
    end else begin
      source_in_reset = 0;
      if (source_accepted) begin
        source_presenting = 0;
        source_accepted = 0;
      end
      if (!source_presenting && source_beat < beat_count
          && !(source_stop_beat >= 0 && source_beat > source_stop_beat)
          && !gate_closed() && random_below(source_random, 100) >= setup[SETUP_STREAM_GAP]) begin
        source_presenting = 1;
        s_data <= stream[source_beat][63:0];
        s_last <= stream[source_beat][64];
      end
      s_valid <= source_presenting;
    end
  end

  // AXI read slave

  logic [63:0] axi_random = 0;
  bit read_live [READ_SLOTS];
  logic [3:0] read_id [READ_SLOTS];
  int read_index [READ_SLOTS];
  int read_beat [READ_SLOTS];
  realtime read_ready_time [READ_SLOTS];
  bit read_stale [READ_SLOTS];
  longint read_order [READ_SLOTS];
  longint read_sequence = 0;
  int read_presented = -1;
  bit read_accepted = 0;
  bit ar_stale_pending = 0;
  bit ar_waiting = 0;
  logic [55:0] ar_payload = 0;
  bit axi_stall = 0;
  bit hold_arready = 0;
  bit hold_read_data = 0;
  bit fab_first_cycle = 0;
  bit proc_reset_seen = 0;
  bit first_after_proc_reset = 0;
  int reads_issued = 0;
  int stale_reads = 0;
  int beats_returned = 0;
  int read_handshakes = 0;
  bit last_read_mid_burst = 0;

  // Response setting: codes in bits 3:0 (bit n for code n), percent of beats that take one in bits 15:8
  logic [63:0] response_random = 0;
  int response_setting = 0;
  int response_codes = 0;
  int single_mask = 0;
  int single_countdown = 0;
  bit stale_error_pending = 0;
  bit read_coded = 0;
  logic [1:0] usual_response = 0;

  initial begin
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      read_live[slot] = 0;
      read_id[slot] = 0;
      read_index[slot] = 0;
      read_beat[slot] = 0;
      read_ready_time[slot] = 0;
      read_stale[slot] = 0;
      read_order[slot] = 0;
    end
  end

  function automatic logic [55:0] address_payload();
    return {m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arid, m_axi_arcache, m_axi_arprot};
  endfunction

  function automatic void mark_reads_stale();
    for (int slot = 0; slot < READ_SLOTS; slot++) read_stale[slot] = read_live[slot];
    if (m_axi_arvalid) ar_stale_pending = 1;
  endfunction

  // Image word of a byte address: each frame buffer's picture is one segment of the image.
  function automatic int memory_index(input logic [31:0] address);
    longint unsigned offset;
    longint unsigned position;
    if (address < memory_base) return -1;
    offset = longint'(address - memory_base);
    position = offset % segment_spacing;
    if (position >= segment_length) return -1;
    return int'((offset / segment_spacing) * (segment_length / 16) + position / 16);
  endfunction

  function automatic void accept_read();
    logic [31:0] address = m_axi_araddr;
    int index = 0;
    int slot = -1;
    if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1)
      error($sformatf("read 0x%h: arlen %0d arsize %0d arburst %0d, expected 1, 4, INCR",
                      address, m_axi_arlen, m_axi_arsize, m_axi_arburst));
    if (m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000)
      error($sformatf("read 0x%h: arcache %b arprot %b", address, m_axi_arcache, m_axi_arprot));
    if (address[4:0] != 0) error($sformatf("read 0x%h is not 32-byte aligned", address));
    index = memory_index(address);
    if (index < 0 || index + 1 >= memory_span || memory[index] === POISON || memory[index + 1] === POISON) begin
      error($sformatf("read 0x%h lies outside the pixels of the frame buffers", address));
      index = 0;
    end
    for (int other = 0; other < READ_SLOTS; other++) begin
      if (read_live[other] && !read_stale[other] && !ar_stale_pending && read_id[other] == m_axi_arid)
        error($sformatf("read 0x%h reuses ID %0d while a read with that ID is outstanding", address, m_axi_arid));
      if (!read_live[other] && slot < 0) slot = other;
    end
    if (slot < 0) begin
      error("more than 64 reads outstanding");
      return;
    end
    read_live[slot] = 1;
    read_id[slot] = m_axi_arid;
    read_index[slot] = index;
    read_beat[slot] = 0;
    read_ready_time[slot] = $realtime + real'(setup[SETUP_LATENCY])
                            + real'(random_below(axi_random, setup[SETUP_JITTER] + 1));
    read_stale[slot] = ar_stale_pending;
    read_order[slot] = read_sequence++;
    reads_issued++;
    if (ar_stale_pending) stale_reads++;
    ar_stale_pending = 0;
  endfunction

  always @(posedge fab_clk) begin
    if (loaded && ports_armed && !clocks_frozen) begin
      if (!fab_rst_n && m_axi_arvalid) error("m_axi_arvalid high while fab_rst_n is asserted");
      if (ar_waiting && fab_rst_n) begin
        if (!m_axi_arvalid) error("m_axi_arvalid fell before m_axi_arready");
        else if (address_payload() != ar_payload) error("read address payload changed before m_axi_arready");
      end
      if (!proc_rst_n && m_axi_arvalid) ar_stale_pending = 1;
      if (m_axi_arvalid && m_axi_arready && fab_rst_n) accept_read();
      ar_waiting = m_axi_arvalid && !m_axi_arready && fab_rst_n;
      ar_payload = address_payload();

      if (m_axi_rvalid && m_axi_rready) begin
        if (!fab_rst_n) error("R beat accepted while fab_rst_n is asserted");
        read_accepted = 1;
        read_handshakes++;
        last_read_mid_burst = !m_axi_rlast;
      end
    end
  end

  // A fab_clk output may change only at a rising fab_clk edge, or while fab_rst_n is asserted.
  realtime fab_rise_time = -1.0;
  int port_edge_errors = 0;

  always @(posedge fab_clk) fab_rise_time = $realtime;

  always @(s_ready or m_axi_arvalid or m_axi_araddr or m_axi_arid or m_axi_rready) begin
    if (loaded && ports_armed && !clocks_frozen && fab_rst_n && $realtime != fab_rise_time) begin
      port_edge_errors++;
      error($sformatf("s_ready %b arvalid %b araddr %h arid %0d rready %b changed %0.3f ns after a fab_clk edge",
                      s_ready, m_axi_arvalid, m_axi_araddr, m_axi_arid, m_axi_rready,
                      $realtime - fab_rise_time));
    end
  end

  // Read error flag, kept from the pins as the model's read_beat and fab_reset keep it

  bit error_expected = 0;
  int error_cycles = 0;
  int error_low_cycles = 0;
  int low_before_rise = 0;
  int response_counts [4] = '{0, 0, 0, 0};
  int stale_errors = 0;
  int error_rises = 0;
  int error_clears = 0;
  realtime last_error_time = 0;
  realtime fab_reset_time = -1.0;
  logic error_after_fab_fall = 0;
  int coded_beats = 0;
  logic [1:0] coded_response = 0;
  bit coded_stale = 0;
  bit coded_in_reset = 0;
  bit coded_found_clear = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      error_expected = 0;
    end else if (!clocks_frozen && m_axi_rvalid && m_axi_rready) begin
      response_counts[m_axi_rresp]++;
      if (m_axi_rresp[1] && read_presented >= 0 && read_stale[read_presented]) stale_errors++;
      if (read_coded) begin
        coded_beats++;
        coded_response = m_axi_rresp;
        coded_stale = read_presented >= 0 && read_stale[read_presented];
        coded_in_reset = !proc_rst_n;
        coded_found_clear = !error_expected;
        read_coded = 0;
      end
      if (m_axi_rresp[1]) begin
        if (!error_expected) begin
          error_rises++;
          low_before_rise = error_low_cycles;
        end
        error_expected = 1;
        last_error_time = $realtime;
      end
    end
  end

  always @(negedge fab_rst_n) begin
    fab_reset_time = $realtime;
    error_expected = 0;
    error_low_cycles = 0;
    #0.05;
    error_after_fab_fall = axi_error;
    if (ports_armed && !fab_rst_n && axi_error !== 1'b0)
      error($sformatf("axi_error %b 0.05 ns after fab_rst_n fell", axi_error));
  end

  // Compare in every cycle, after the edge has loaded the flag. A fab reset that falls in the same instant
  // clears the flag only after this compare may have run, so the check 0.05 ns later judges that cycle.
  always @(negedge fab_clk) begin
    if (ports_armed && !finished) begin
      error_cycles++;
      if (axi_error !== error_expected && $realtime != fab_reset_time)
        error($sformatf("axi_error %b, expected %b%s%s", axi_error, error_expected,
                        fab_rst_n ? string'("") : string'(" while fab_rst_n is asserted"),
                        last_error_time > 0 ? $sformatf(", last SLVERR or DECERR beat at %0.3f us",
                                                        last_error_time / 1000.0) : string'("")));
      if (!error_expected && fab_rst_n) error_low_cycles++;
    end
  end

  always @(axi_error) begin
    if (ports_armed && !clocks_frozen) begin
      if (axi_error === 1'b1 && !(fab_rst_n && $realtime == fab_rise_time))
        error($sformatf("axi_error rose %0.3f ns after a fab_clk edge", $realtime - fab_rise_time));
      if (axi_error !== 1'b1 && fab_rst_n)
        error($sformatf("axi_error fell to %b while fab_rst_n is high", axi_error));
    end
  end

  function automatic int choose_read();
    int candidates [READ_SLOTS];
    int count = 0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      bit older = 0;
      if (!read_live[slot] || read_ready_time[slot] > $realtime) continue;
      for (int other = 0; other < READ_SLOTS; other++) begin
        if (read_live[other] && read_id[other] == read_id[slot] && read_order[other] < read_order[slot]) older = 1;
      end
      if (!older) candidates[count++] = slot;
    end
    if (count == 0) return -1;
    return candidates[random_below(axi_random, count)];
  endfunction

  function automatic string code_names(input int mask);
    string names = "";
    string each [4] = '{"OKAY", "EXOKAY", "SLVERR", "DECERR"};
    for (int code = 0; code < 4; code++) begin
      if (((mask >> code) & 1) != 0) names = names == "" ? each[code] : {names, " or ", each[code]};
    end
    return names;
  endfunction

  function automatic logic [1:0] draw_code(input int mask);
    int choices [4];
    int count = 0;
    for (int code = 0; code < 4; code++) if (((mask >> code) & 1) != 0) choices[count++] = code;
    if (count == 0) return RESPONSE_OKAY;
    return 2'(choices[random_below(response_random, count)]);
  endfunction

  // Answer a beat as the case's setting asks, or with the code that an event placed on it
  function automatic logic [1:0] choose_response(input logic [1:0] usual, input bit stale);
    logic [1:0] code = usual;
    read_coded = 0;
    if (response_setting != 0)
      code = random_below(response_random, 100) < ((response_setting >> 8) & 255) ? draw_code(response_setting & 15)
                                                                                  : RESPONSE_OKAY;
    if (stale && stale_error_pending) begin
      code = draw_code((1 << RESPONSE_SLVERR) | (1 << RESPONSE_DECERR));
      stale_error_pending = 0;
      read_coded = 1;
    end else if (single_mask != 0) begin
      if (single_countdown == 0) begin
        code = draw_code(single_mask);
        single_mask = 0;
        read_coded = 1;
      end else begin
        single_countdown--;
      end
    end
    return code;
  endfunction

  always @(negedge fab_clk) begin
    if (clocks_frozen) begin
      // hold every input as it was
    end else if (!loaded || !fab_rst_n) begin
      for (int slot = 0; slot < READ_SLOTS; slot++) read_live[slot] = 0;
      read_presented = -1;
      read_accepted = 0;
      ar_stale_pending = 0;
      fab_first_cycle = 1;
      m_axi_rvalid <= 0;
      m_axi_arready <= random_below(axi_random, 2) == 1;
    end else begin
      first_after_proc_reset = proc_rst_n && proc_reset_seen;
      proc_reset_seen = !proc_rst_n;

      if (read_accepted) begin
        read_beat[read_presented]++;
        if (read_beat[read_presented] == 2) read_live[read_presented] = 0;
        beats_returned++;
        read_presented = -1;
        read_accepted = 0;
      end

      if (fab_first_cycle) m_axi_arready <= 1;
      else m_axi_arready <= !axi_stall && !hold_arready
                            && random_below(axi_random, 100) >= setup[SETUP_ARREADY_LOW];
      fab_first_cycle = 0;

      if (read_presented < 0 && !axi_stall && !(hold_read_data && !proc_rst_n)
          && (first_after_proc_reset || random_below(axi_random, 100) >= setup[SETUP_READ_IDLE])) begin
        read_presented = choose_read();
        if (read_presented >= 0) begin
          m_axi_rid <= read_id[read_presented];
          m_axi_rdata <= memory[read_index[read_presented] + read_beat[read_presented]];
          m_axi_rlast <= read_beat[read_presented] == 1;
          // Draw the usual response in every case, so that a response setting moves no other draw of the slave.
          usual_response = random_below(axi_random, 8) == 0 ? 2'(random_below(axi_random, 4)) : 2'b00;
          m_axi_rresp <= choose_response(usual_response, read_stale[read_presented]);
        end
      end
      m_axi_rvalid <= read_presented >= 0;
    end
  end

  // Pixel bus: raster, pairs and frames

  bit pix_sample_select = 0;
  wire pix_sample_clock = pix_sample_select ? pix_clk_100 : pix_clk_120;
  bit raster_enabled = 0;
  bit raster_locked = 0;
  bit raster_skip = 0;
  int raster_skip_line = 0;
  int raster_h = 0;
  int raster_v = 0;
  int unlocked_cycles = 0;
  int raster_frames = 0;
  bit period_open = 0;
  int received_count = 0;
  logic [31:0] received [0:PERIOD_PAIRS-1];
  int line_end_count = 0;
  int line_end_line = 0;
  bit raster_change_pending = 0;
  realtime raster_change_time = 0;

  function automatic bit period_matches(input int frame);
    if (received_count != frame_pairs) return 0;
    for (int index = 0; index < frame_pairs; index++) begin
      if (received[index] != expected[frame * frame_pairs + index]) return 0;
    end
    return 1;
  endfunction

  // A late frame shows each element whole or blank, and the elements that it had not read by the frame start
  // event, its last one among them, stay blank.
  function automatic bit late_period_ok(input int frame);
    int last = -1;
    int blanks = 0;
    int first = 0;
    if (received_count != frame_pairs) begin
      error($sformatf("late frame %0d cut short after %0d of %0d pairs", frame, received_count, frame_pairs));
      return 0;
    end
    for (int index = 0; index < frame_pairs; index++) begin
      if (expected[frame * frame_pairs + index] != BLANK_PAIR) last = index;
    end
    if (last >= 0 && received[last] != BLANK_PAIR) begin
      error($sformatf("frame %0d shows its last pair, so its stall did not make it late", frame));
      return 0;
    end
    for (int line = 0; line < frame_pairs / h_active; line++) begin
      for (int element = 0; 4 * element + 3 < h_active; element++) begin
        first = line * h_active + 4 * element;
        blanks = 0;
        for (int pair = first; pair < first + 4; pair++) begin
          if (received[pair] == BLANK_PAIR && expected[frame * frame_pairs + pair] != BLANK_PAIR) blanks++;
        end
        if (blanks != 0 && blanks != 4) begin
          error($sformatf("late frame %0d, line %0d element %0d: %0d of its four pairs blank", frame, line,
                          element, blanks));
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void judge_period(input bit full);
    int found = -1;
    int blanks = 0;
    int missing = 0;
    int last = 0;
    periods_judged++;
    if (received_count == 0 || want >= frame_count) return;

    // Count underflow: blank pairs where the frame due has pixels
    for (int index = 0; index < received_count; index++) begin
      if (received[index] == BLANK_PAIR) blanks++;
      if (received[index] == BLANK_PAIR && expected[want * frame_pairs + index] != BLANK_PAIR) missing++;
    end
    if (missing > 0 && !(blank_allowed && blanks == received_count)) begin
      underflow_pairs += missing;
      $display("%s underflow: %0d blank pairs in active video where frame %0d has pixels", now(), missing, want);
    end
    blanks = 0;

    if (full) begin
      for (int frame = want; frame < frame_count; frame++) begin
        if (period_matches(frame)) begin
          found = frame;
          break;
        end
        if (!excused[frame]) break;
      end
    end
    if (found >= 0) begin
      if (late[found]) error($sformatf("frame %0d was shown whole, so its stall did not make it late", found));
      for (int frame = want; frame < found; frame++)
        $display("%s frame %0d not displayed, excused: %s", now(), frame, excuse_reason[frame]);
      $display("%s frame %0d matched, %0d pairs", now(), found, frame_pairs);
      want = found + 1;
      blank_allowed = 0;
      frames_matched++;
      return;
    end

    for (int index = 0; index < received_count; index++) begin
      if (received[index] == BLANK_PAIR) blanks++;
    end
    if (blanks == received_count && (blank_allowed || excused[want])) begin
      $display("%s period of %0d pairs blank, excused: %s", now(), received_count,
               blank_allowed ? "no frame has started since power-up" : excuse_reason[want]);
      return;
    end

    if (excused[want]) begin
      last = want;
      while (last + 1 < frame_count && excused[last + 1]) last++;
      for (int index = 0; index < received_count; index++) begin
        bit allowed = received[index] == BLANK_PAIR;
        for (int frame = want; frame <= last; frame++) begin
          if (received[index] == expected[frame * frame_pairs + index]) allowed = 1;
        end
        if (!allowed) begin
          error($sformatf("frame %0d, excused (%s), line %0d pair %0d: %h is neither blank nor that frame's %h%s",
                          want, excuse_reason[want], index / h_active, index % h_active, received[index],
                          expected[want * frame_pairs + index],
                          last + 1 < frame_count ? $sformatf(", and frame %0d that must follow has %h", last + 1,
                                                             expected[(last + 1) * frame_pairs + index]) : string'("")));
          return;
        end
      end
      if (late[want] && !late_period_ok(want)) return;
      $display("%s period of %0d pairs, %0d blank, rest as frame %0d, excused: %s", now(), received_count,
               blanks, want, excuse_reason[want]);
      return;
    end

    for (int index = 0; index < frame_pairs; index++) begin
      if (index >= received_count) begin
        error($sformatf("frame %0d cut short after %0d of %0d pairs", want, received_count, frame_pairs));
        return;
      end
      if (received[index] != expected[want * frame_pairs + index]) begin
        error($sformatf("frame %0d line %0d pair %0d: got %h, expected %h%s (%0d blank pairs in the period)",
                        want, index / h_active, index % h_active, received[index],
                        expected[want * frame_pairs + index],
                        received[index] == BLANK_PAIR ? string'(", an unexpected blank pair") : string'(""), blanks));
        return;
      end
    end
  endfunction

  // Take the raster set that a raster event wrote, as the video output does at its wrap.
  function automatic void change_raster();
    h_total = int'(setup[SETUP_RASTER_AFTER + 1]);
    h_sync_start = int'(setup[SETUP_RASTER_AFTER + 2]);
    h_sync_end = int'(setup[SETUP_RASTER_AFTER + 3]);
    v_total = int'(setup[SETUP_RASTER_AFTER + 5]);
    v_sync_start = int'(setup[SETUP_RASTER_AFTER + 6]);
    v_sync_end = int'(setup[SETUP_RASTER_AFTER + 7]);
    raster_change_pending = 0;
    $display("%s raster changed to %0d pairs by %0d lines, HS %0d to %0d, VS %0d to %0d, %0.3f us after its write",
             now(), h_total, v_total, h_sync_start, h_sync_end, v_sync_start, v_sync_end,
             ($realtime - raster_change_time) / 1000.0);
  endfunction

  function automatic void sample_raster();
    bit de;
    bit hs;
    bit vs;
    if (!pix_rst_n) begin
      if (period_open) begin
        $display("%s period cut by pix_rst_n at line %0d pair %0d", now(), raster_v, raster_h);
        judge_period(0);
      end
      period_open = 0;
      if (raster_enabled && (pix_de || pix_hs || pix_vs || pix_data != 0))
        error("pixel bus not idle while pix_rst_n is asserted");
      raster_locked = 0;
      raster_skip = 0;
      unlocked_cycles = 0;
      if (raster_change_pending) change_raster();
      return;
    end
    if (!raster_enabled) return;

    if (raster_skip) begin
      if (!pix_de) begin
        if (pix_data != 0) error("pix_data not 0 outside DE during a clock switch");
        return;
      end
      raster_skip = 0;
      raster_h = 0;
      raster_v = raster_skip_line + 1;
    end else if (!raster_locked) begin
      if (!pix_de) begin
        if (pix_hs || pix_vs || pix_data != 0) error("pixel bus not idle before the raster starts");
        unlocked_cycles++;
        // after a reset of proc and pix together the raster waits for the V_SYNC_END write
        if (unlocked_cycles == 100000) error("raster did not start at line 0 within 100000 cycles of pix_rst_n");
        return;
      end
      raster_locked = 1;
      raster_frames = 0;
      raster_h = 0;
      raster_v = 0;
      $display("%s raster started at line 0", now());
    end

    de = raster_h < h_active && raster_v < v_active;
    hs = raster_h >= h_sync_start && raster_h < h_sync_end;
    vs = raster_v >= v_sync_start && raster_v < v_sync_end;
    if (pix_de != de || pix_hs != hs || pix_vs != vs)
      error($sformatf("line %0d pair %0d: DE HS VS %b%b%b, expected %b%b%b from the raster registers%s", raster_v,
                      raster_h, pix_de, pix_hs, pix_vs, de, hs, vs,
                      raster_frames == 0 ? string'(", in the first frame after pix_rst_n") : string'("")));

    if (de) begin
      if (raster_h == 0 && raster_v == 0) begin
        period_open = 1;
        received_count = 0;
      end
      if (period_open && received_count == raster_v * h_active + raster_h) begin
        received[received_count] = pix_data;
        received_count++;
      end
      if (raster_v == v_active - 1 && raster_h == h_active - 1) begin
        event_count++;
        last_event_time = $realtime;
        if (period_open) judge_period(1);
        period_open = 0;
      end
    end else if (pix_data != 0) begin
      error($sformatf("line %0d pair %0d: pix_data %h outside DE", raster_v, raster_h, pix_data));
    end
    if (raster_h == h_active) begin
      line_end_line = raster_v;
      line_end_count++;
    end

    raster_h++;
    if (raster_h == h_total) begin
      raster_h = 0;
      raster_v++;
      if (raster_v == v_total) begin
        raster_v = 0;
        raster_frames++;
        if (raster_change_pending) change_raster();
      end
    end
  endfunction

  always @(negedge pix_sample_clock) begin
    if (loaded && !finished && !raster_paused) sample_raster();
  end

  realtime pix_120_rise = 0;
  realtime de_fall_time = 0;
  bit de_fall_on_120 = 0;

  always @(posedge pix_clk_120) pix_120_rise = $realtime;

  always @(negedge pix_de) begin
    de_fall_time = $realtime;
    de_fall_on_120 = $realtime == pix_120_rise;
  end

  // Resets

  // Time since the last fab_clk rising edge, which comes half a period after the phase delay
  function automatic real fab_position();
    real offset = $realtime - fab_phase - FAB_PERIOD / 2.0;
    return offset - $floor(offset / FAB_PERIOD) * FAB_PERIOD;
  endfunction

  // Keep reset edges off the fab_clk rising edge, so that a handshake is never judged in the same instant.
  task automatic avoid_fab_edge();
    real position = fab_position();
    if (position > 9.0 || position < 0.5) #2.0;
  endtask

  logic [63:0] director_random = 0;

  function automatic string reset_names(input int mask);
    string names = "";
    if ((mask & RESET_PROC) != 0) names = {names, "proc "};
    if ((mask & RESET_FAB) != 0) names = {names, "fab "};
    if ((mask & RESET_PIX) != 0) names = {names, "pix "};
    return names;
  endfunction

  task automatic drive_reset(input int which, input bit level);
    if (which == RESET_PROC && !level) mark_reads_stale();
    if (which == RESET_FAB && !level && error_expected) error_clears++;
    case (which)
      RESET_PROC: proc_rst_n = level;
      RESET_FAB: fab_rst_n = level;
      default: pix_rst_n = level;
    endcase
  endtask

  task automatic pulse_reset(input int which, input real start, input real length);
    #(start);
    avoid_fab_edge();
    drive_reset(which, 0);
    #(length);
    avoid_fab_edge();
    drive_reset(which, 1);
  endtask

  // A trigger that places the assertion just before a fab_clk edge sets this for one reset.
  bit reset_before_edge = 0;

  task automatic apply_reset(input int mask, input real length, input bit overlap);
    real starts [3];
    for (int which = 0; which < 3; which++)
      starts[which] = overlap ? real'(random_below(director_random, 100)) : 0.0;
    $display("%s %sreset for %0.0f ns%s", now(), reset_names(mask), length, overlap ? string'(", overlapping") : string'(""));
    if (!overlap) begin
      if (!reset_before_edge) avoid_fab_edge();
      reset_before_edge = 0;
      for (int which = 1; which <= 4; which = which * 2) if ((mask & which) != 0) drive_reset(which, 0);
      #(length);
      avoid_fab_edge();
      for (int which = 1; which <= 4; which = which * 2) if ((mask & which) != 0) drive_reset(which, 1);
    end else begin
      fork
        if ((mask & RESET_PROC) != 0) pulse_reset(RESET_PROC, starts[0], length);
        if ((mask & RESET_FAB) != 0) pulse_reset(RESET_FAB, starts[1], length);
        if ((mask & RESET_PIX) != 0) pulse_reset(RESET_PIX, starts[2], length);
      join
    end
    $display("%s %sreset released", now(), reset_names(mask));
  endtask

  // Director

  function automatic int event_word(input int number, input int field);
    return int'(event_table[4 * number + field]);
  endfunction

  function automatic void set_next_stop(input int from);
    source_stop_beat = -1;
    for (int number = from; number < event_total; number++) begin
      if (event_word(number, 0) inside {EVENT_RESET, EVENT_REGION, EVENT_RASTER}) begin
        source_stop_beat = event_word(number, 1);
        return;
      end
    end
  endfunction

  function automatic int frame_after(input int beat);
    for (int frame = 0; frame < frame_count; frame++) if (frame_first(frame) > beat) return frame;
    return frame_count;
  endfunction

  task automatic wait_fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
    #2.0;
  endtask

  task automatic power_up();
    $display("%s power-up: all resets asserted", now());
    #(200.0 + real'(random_below(director_random, 50)));
    fork
      begin
        #(real'(random_below(director_random, 40)));
        avoid_fab_edge();
        proc_rst_n = 1;
      end
      begin
        #(real'(random_below(director_random, 40)));
        avoid_fab_edge();
        fab_rst_n = 1;
      end
      begin
        #(real'(random_below(director_random, 40)));
        avoid_fab_edge();
        pix_rst_n = 1;
      end
    join
    $display("%s resets released, sending the first configuration", now());
    while (source_beat < frame_start_beat(0)) @(posedge fab_clk);
    #1000.0;
    // Restart the raster so that it runs the configured timing from line 0.
    raster_enabled = 1;
    apply_reset(RESET_PIX, 150.0 + real'(random_below(director_random, 150)), 0);
    gate_event_base = event_count;
  endtask

  task automatic reset_event(input int number);
    int beat = event_word(number, 1);
    int trigger = event_word(number, 2);
    int setting = event_word(number, 3);
    int mask = setting & 7;
    int cycles = (trigger >> 8) & 255;
    int resume = frame_after(beat);
    int count = 0;
    bit edge_found = 0;
    real length = real'(setting >> 16);

    while (!source_stopped) @(posedge fab_clk);
    excuse(want, resume - 1, $sformatf("abandoned by the %sreset of event %0d", reset_names(mask), number));
    $display("%s event %0d: stream held after beat %0d, frames %0d to %0d may be lost, frame %0d must follow",
             now(), number, beat, want, resume - 1, resume);
    if (length == 0.0) length = 150.0 + real'(random_below(director_random, 250));
    hold_read_data = (setting & HOLD_READ_DATA) != 0;
    if ((setting & HOLD_ARREADY) != 0) hold_arready = 1;

    case (trigger & 15)
      TRIGGER_DELAY: begin
        #(real'((trigger >> 16) / 2 + random_below(director_random, (trigger >> 16) / 2 + 1)));
      end
      TRIGGER_BEAT: begin
        wait_fab_cycles(cycles);
      end
      TRIGGER_READ: begin
        count = read_handshakes;
        for (int wait_cycle = 0; wait_cycle < 1000 && read_handshakes == count; wait_cycle++) @(posedge fab_clk);
        if (read_handshakes == count) $display("%s no read data within 10 us, reset anyway", now());
        wait_fab_cycles(cycles);
      end
      TRIGGER_FRAME_EVENT: begin
        count = event_count;
        while (event_count == count) @(negedge pix_sample_clock);
        repeat (cycles) @(negedge pix_sample_clock);
        avoid_fab_edge();
      end
      TRIGGER_MID_BURST: begin
        count = read_handshakes;
        for (int wait_cycle = 0; wait_cycle < 1000 && !(read_handshakes != count && last_read_mid_burst); wait_cycle++) begin
          @(posedge fab_clk);
        end
        if (!last_read_mid_burst) error("no read burst in flight for a reset in mid-burst");
        #2.0;
      end
      TRIGGER_BEFORE_EDGE: begin
        // Find a cycle whose next edge transfers a read address (ns field 1) or a read beat (0).
        for (int wait_cycle = 0; wait_cycle < 1000 && !edge_found; wait_cycle++) begin
          @(negedge fab_clk);
          #0.5;
          edge_found = ((trigger >> 16) & 1) != 0 ? m_axi_arvalid && m_axi_arready : m_axi_rvalid && m_axi_rready;
        end
        if (!edge_found) error($sformatf("event %0d: no transfer found for a reset before a fab_clk edge", number));
        #(FAB_PERIOD - fab_position() - real'(cycles) / 10.0);
        reset_before_edge = 1;
        $display("%s event %0d: reset %0.1f ns before a fab_clk edge with %s", now(), number,
                 real'(cycles) / 10.0, ((trigger >> 16) & 1) != 0 ? string'("a read address transfer") : string'("a read beat"));
      end
      TRIGGER_BEFORE_EVENT: begin
        // Release the reset cycles/10 pix_clk periods before the edge that ends the last active pair,
        // the edge of the frame start event, so that a reset synchronizer leaves reset at that edge.
        real period = pix_sample_select ? PIX_100_PERIOD : PIX_120_PERIOD;
        real lead = real'(cycles) / 10.0 * period;
        int target = (v_active - 1) * h_total + h_active - 1;
        int ahead = int'($ceil((lead + length) / period)) + 2;
        int position;
        realtime event_edge;
        // after each sample, raster_h and raster_v hold the pair that the next sample takes
        for (int wait_cycle = 0; wait_cycle < 4 * v_total * h_total; wait_cycle++) begin
          @(negedge pix_sample_clock);
          #0.1;
          position = raster_v * h_total + raster_h;
          if (raster_locked && position <= target && target - position == ahead) break;
        end
        if (!(raster_locked && target - position == ahead))
          error($sformatf("event %0d: no frame start event found for a release before it", number));
        event_edge = $realtime - 0.1 + real'(ahead + 1) * period - period / 2.0;
        #(event_edge - lead - length - $realtime);
        reset_before_edge = 1;
        $display("%s event %0d: reset released %0.1f pix_clk periods before the frame start event edge at %0.3f us",
                 now(), number, real'(cycles) / 10.0, event_edge / 1000.0);
      end
      TRIGGER_ADDRESS_WAIT: begin
        for (int wait_cycle = 0; wait_cycle < 1000 && !m_axi_arvalid; wait_cycle++) @(posedge fab_clk);
        if (!m_axi_arvalid) error("no read address waiting while m_axi_arready is held low");
        wait_fab_cycles(3);
      end
      default: error($sformatf("event %0d: unknown trigger %0d", number, trigger & 15));
    endcase

    if ((setting & FLAG_SET) != 0 && !(error_expected && axi_error === 1'b1))
      error($sformatf("event %0d: axi_error is %b before the reset, so the reset shows nothing of the flag", number,
                      axi_error));
    if ((setting & SCAN_CAPTURE) != 0) scan_capture(number, mask);
    count = coded_beats;
    stale_error_pending = (setting & STALE_ERROR) != 0;
    apply_reset(mask, length, (setting & RESET_OVERLAP) != 0);
    if ((setting & HOLD_ARREADY) != 0) begin
      wait_fab_cycles(random_below(director_random, 8));
      hold_arready = 0;
    end
    hold_read_data = 0;
    gate_beat = frame_start_beat(resume);
    gate_event_base = event_count;
    set_next_stop(number + 1);
    source_stopped = 0;
    if ((setting & FLAG_SET) != 0) report_flag_after_reset(number, mask);
    if ((setting & STALE_ERROR) != 0) report_stale_error(number, count, (setting & HOLD_READ_DATA) != 0);
  endtask

  task automatic report_flag_after_reset(input int number, input int mask);
    @(negedge fab_clk);
    #0.1;
    if ((mask & RESET_FAB) != 0)
      $display("%s event %0d: axi_error was 1 before the %sreset, %b 0.05 ns after fab_rst_n fell, and is %b after it",
               now(), number, reset_names(mask), error_after_fab_fall, axi_error);
    else
      $display("%s event %0d: axi_error was 1 before the %sreset and is %b after it, having been compared in every cycle",
               now(), number, reset_names(mask), axi_error);
  endtask

  // Wait for the coded beat of a read issued before the proc reset, and say when it came.
  task automatic report_stale_error(input int number, input int count, input bit held);
    for (int wait_cycle = 0; wait_cycle < 10000 && coded_beats == count; wait_cycle++) @(posedge fab_clk);
    stale_error_pending = 0;
    if (coded_beats == count) begin
      error($sformatf("event %0d: no beat of a read issued before the proc reset within 100 us", number));
      return;
    end
    @(negedge fab_clk);
    #0.1;
    if (!coded_stale) error($sformatf("event %0d: the coded beat was not of a read issued before the reset", number));
    if (!coded_found_clear) error($sformatf("event %0d: axi_error was set before the stale beat", number));
    if (!held && !coded_in_reset) error($sformatf("event %0d: the stale beat came after the reset, not during it", number));
    $display("%s event %0d: a stale beat of a read issued before the proc reset answered %s %s the reset, axi_error %b",
             now(), number, code_names(1 << coded_response), coded_in_reset ? string'("during") : string'("after"),
             axi_error);
  endtask

  task automatic response_event(input int number);
    int frames = event_word(number, 1);
    int most = event_word(number, 2);
    int setting = event_word(number, 3);
    int count = coded_beats;

    while (want < frames) @(negedge pix_sample_clock);
    if ((setting & ONE_BEAT) == 0) begin
      response_setting = setting;
      if (((setting >> 8) & 255) != 0) response_codes |= setting & 15;
      $display("%s event %0d: read responses from now %s in %0d%% of beats, OKAY otherwise", now(), number,
               code_names(setting & 15), (setting >> 8) & 255);
      return;
    end

    single_countdown = random_below(response_random, most + 1);
    single_mask = setting & 15;
    $display("%s event %0d: the read beat presented %0d beats from now answers %s", now(), number, single_countdown,
             code_names(single_mask));
    for (int wait_cycle = 0; wait_cycle < 10000 && coded_beats == count; wait_cycle++) @(posedge fab_clk);
    if (coded_beats == count) begin
      error($sformatf("event %0d: no coded read beat within 100 us", number));
      single_mask = 0;
      return;
    end
    @(negedge fab_clk);
    #0.1;
    if (coded_response[1] && !coded_found_clear)
      error($sformatf("event %0d: axi_error was set before the %s beat", number, code_names(1 << coded_response)));
    $display("%s event %0d: %s beat taken, axi_error %b, after %0d cycles at 0 since the last fab reset",
             now(), number, code_names(1 << coded_response), axi_error, low_before_rise);
  endtask

  task automatic region_event(input int number);
    int beat = event_word(number, 1);
    bit region = event_word(number, 3) != 0;
    int count = 0;

    while (!source_stopped) @(posedge fab_clk);
    $display("%s event %0d: stream held after beat %0d for a switch to %s", now(), number, beat,
             region ? "100 Hz" : "120 Hz");
    do begin
      count = line_end_count;
      while (line_end_count == count) @(negedge pix_sample_clock);
    end while (!(line_end_line >= 1 && line_end_line <= v_active - 8));
    raster_skip_line = line_end_line;
    raster_skip = 1;
    region_sel = region;
    $display("%s region_sel set to %0d after line %0d", now(), region, line_end_line);
    #250.0;
    pix_sample_select = region;
    #2000.0;
    set_next_stop(number + 1);
    source_stopped = 0;
  endtask

  task automatic stall_event(input int number);
    int frame = event_word(number, 1);
    int start = event_word(number, 2) & 8'hff;
    int past_event = event_word(number, 2) >> 16;
    int lines = event_word(number, 3) & 16'hffff;
    bit until_event = (event_word(number, 3) & STALL_PAST_EVENT) != 0;
    int count = 0;
    real period = pix_sample_select ? PIX_100_PERIOD : PIX_120_PERIOD;

    while (want < frame) @(negedge pix_sample_clock);
    if (want != frame) error($sformatf("event %0d: frame %0d already displayed before the stall", number, frame));
    do begin
      count = line_end_count;
      while (line_end_count == count) @(negedge pix_sample_clock);
    end while (line_end_line != start);
    excuse(frame, frame, late[frame] ? "AXI stalled until the frame start event came first"
                                     : "AXI stalled for a strip during its display");
    axi_stall = 1;
    if (until_event) begin
      $display("%s event %0d: AXI stalled from line %0d of frame %0d until %0d ns after its frame start event", now(),
               number, start, frame, past_event);
      count = event_count;
      while (event_count == count) @(negedge pix_sample_clock);
      #(real'(past_event));
    end else begin
      $display("%s event %0d: AXI stalled for %0d lines from line %0d of frame %0d", now(), number, lines, start,
               frame);
      #(real'(lines * h_total) * period);
    end
    axi_stall = 0;
    $display("%s AXI stall released", now());
  endtask

  // Inside the fab_clk low phase both handshake processes have run for the cycle.
  function automatic bit fab_low_phase();
    real position = fab_position();
    return position > 5.5 && position < 9.5;
  endfunction

  // The mux flip-flops are held reset in scan mode, so the proc and pix trees restart on their 120 Hz sources.
  // The 100 Hz sources are not waited for, because proc_clk_100 keeps a fixed phase to fab_clk and with some
  // seeds is never low inside the fab_clk low phase.
  function automatic bit restart_sources_low();
    return fab_low_phase() && !pix_clk_120 && !proc_clk_120;
  endfunction

  task automatic scan_event(input int number);
    int frame = event_word(number, 1);
    real length = real'(event_word(number, 3));
    int line = 0;
    bit clean = 0;
    realtime resume_time = 0;

    while (want < frame) @(negedge pix_sample_clock);
    scan_clock_held = 1;
    wait (!scan_clk);

    // Stop just after the last active pair of a line, inside the fab_clk low phase, so that no handshake is half done.
    forever begin
      @(negedge pix_sample_clock);
      #0.1;
      if (!(raster_locked && !raster_skip && raster_h == h_active && raster_v >= v_active / 2 && raster_v < v_active - 1))
        continue;
      while (!pix_sample_clock && !fab_low_phase()) #0.1;
      if (!pix_sample_clock) break;
    end
    line = raster_v;
    if (!pix_de) error($sformatf("event %0d: pix_de low at the last active pair of line %0d", number, line));
    scan_mode = 1;
    clocks_frozen = 1;
    raster_paused = 1;
    $display("%s event %0d: scan_mode raised after line %0d of frame %0d with scan_clk held low", now(), number,
             line, frame);
    #(length);

    // Restart where every tree source is low and no fab_clk edge is near, so that the first edges are whole.
    // A tree whose source is high would rise in the instant that the clock gates lose their test enable,
    // and every gate would pass that edge whatever its own enable.
    for (int step = 0; step < 20000 && !clean; step++) begin
      #0.1;
      if (restart_sources_low()) begin
        #0.05;
        clean = restart_sources_low();
      end
    end
    if (!clean) error($sformatf("event %0d: no instant with the restart sources low within 2 us", number));
    scan_mode = 0;
    clocks_frozen = 0;
    resume_time = $realtime;
    $display("%s event %0d: scan_mode lowered", now(), number);

    // The mux flip-flops are held reset in scan mode, so the pixel clock restarts on pix_clk_120 and DE falls there.
    #100.0;
    if (de_fall_time <= resume_time)
      error($sformatf("event %0d: pix_de did not fall within 100 ns of scan_mode falling", number));
    else if (!de_fall_on_120)
      error($sformatf("event %0d: pix_de fell %0.3f ns after scan_mode, not at a pix_clk_120 edge", number,
                      de_fall_time - resume_time));
    else
      $display("%s event %0d: pixel clock restarted on pix_clk_120, pix_de fell %0.3f ns after scan_mode", now(),
               number, de_fall_time - resume_time);
    raster_skip_line = line;
    raster_skip = 1;
    raster_paused = 0;
    scan_clock_held = 0;
  endtask

  function automatic bit reads_outstanding();
    for (int slot = 0; slot < READ_SLOTS; slot++) if (read_live[slot]) return 1;
    return 0;
  endfunction

  // Count scan_clk edges in scan mode
  int scan_edges = 0;
  int shift_edges = 0;

  always @(posedge scan_clk) begin
    if (scan_mode) begin
      scan_edges++;
      if (scan_en) shift_edges++;
    end
  end

  // In scan mode every clock gate is open and the gated registers load whatever is at their inputs.
  // The block leaves the model's state, so the resets of the event follow the capture.
  task automatic scan_capture(input int number, input int mask);
    bit idle = 0;
    realtime start = 0;

    // Find an instant in the fab_clk low phase with the stream and AXI idle
    for (int wait_cycle = 0; wait_cycle < 2000 && !idle; wait_cycle++) begin
      @(negedge fab_clk);
      #1.0;
      idle = !s_valid && !m_axi_arvalid && !m_axi_rvalid && !reads_outstanding();
    end
    if (!idle) error($sformatf("event %0d: the stream and AXI were not idle within 20 us", number));

    // Stop every source low, then raise scan_mode
    scan_clock_held = 1;
    sources_held = 1;
    clocks_frozen = 1;
    raster_paused = 1;
    wait (!scan_clk && !proc_clk_120 && !proc_clk_100 && !pix_clk_120 && !pix_clk_100 && !fab_clk);
    scan_mode = 1;
    scan_edges = 0;
    shift_edges = 0;
    start = $realtime;
    $display("%s event %0d: functional clocks stopped low with the stream and AXI idle, scan_mode raised", now(),
             number);

    // Run scan_clk at 50 MHz with random scan inputs
    scan_clock_held = 0;
    for (int step = 0; step < 200; step++) begin
      scan_en = random_below(director_random, 2) == 1;
      scan_in = 8'(random_below(director_random, 256));
      #(real'(5 + random_below(director_random, 56)));
    end
    scan_clock_held = 1;
    wait (!scan_clk);
    scan_en = 0;
    scan_in = 0;
    scan_mode = 0;
    $display("%s event %0d: %0d scan_clk edges in %0.3f us, %0d of them with scan_en high, scan_mode lowered", now(),
             number, scan_edges, ($realtime - start) / 1000.0, shift_edges);

    // Assert the resets before any source restarts, so that no functional edge sees the captured state
    for (int which = 1; which <= 4; which = which * 2) if ((mask & which) != 0) drive_reset(which, 0);
    #1.0;
    sources_held = 0;
    clocks_frozen = 0;
    raster_paused = 0;
    scan_clock_held = 0;
  endtask

  task automatic raster_event(input int number);
    int beat = event_word(number, 1);
    int frame = event_word(number, 3);
    int pairs_left = 0;
    real period = pix_sample_select ? PIX_100_PERIOD : PIX_120_PERIOD;

    while (!source_stopped) @(posedge fab_clk);
    $display("%s event %0d: stream held after beat %0d until frame %0d is displayed", now(), number, beat, frame);

    // Send the new raster only after the frame's display, so that no vector is queued ahead of the write
    // and the write lands in vertical blanking, far from the wrap.
    while (want <= frame) @(negedge pix_sample_clock);
    pairs_left = (v_total - raster_v) * h_total - raster_h;
    if (real'(pairs_left) * period < 3000.0)
      error($sformatf("event %0d: only %0d pairs left before the wrap for the raster write", number, pairs_left));
    raster_change_pending = 1;
    raster_change_time = $realtime;
    $display("%s event %0d: writing the new raster at line %0d, %0d pairs before the wrap", now(), number, raster_v,
             pairs_left);
    set_next_stop(number + 1);
    source_stopped = 0;
  endtask

  task automatic run_case();
    response_setting = int'(setup[SETUP_RESPONSES]);
    if (((response_setting >> 8) & 255) != 0) response_codes = response_setting & 15;
    if (response_setting != 0)
      $display("%s read responses %s in %0d%% of beats, OKAY otherwise", now(), code_names(response_setting & 15),
               (response_setting >> 8) & 255);
    pix_sample_select = region_sel;
    gate_beat = frame_start_beat(0);
    set_next_stop(0);
    power_up();
    for (int number = 0; number < event_total; number++) begin
      case (event_word(number, 0))
        EVENT_RESET: reset_event(number);
        EVENT_REGION: region_event(number);
        EVENT_STALL: stall_event(number);
        EVENT_RASTER: raster_event(number);
        EVENT_SCAN: scan_event(number);
        EVENT_RESPONSE: response_event(number);
        default: error($sformatf("event %0d: unknown kind %0d", number, event_word(number, 0)));
      endcase
    end
    wait (want >= frame_count);

    $display("%s all %0d frames checked: %0d matched, %0d periods, %0d stream beats, %0d reads (%0d issued before a proc reset), %0d read beats",
             now(), frame_count, frames_matched, periods_judged, beats_accepted, reads_issued, stale_reads,
             beats_returned);
    report_read_errors();
    if (setup[SETUP_WORKLOAD] != 0) begin
      workload_blocks = real'(int'(setup[SETUP_WORKLOAD]) - WORKLOAD_FIRST);
      workload_span = workload_last_time - workload_first_time;
      if (workload_first_time == 0 || workload_span <= 0.0) begin
        error("workload vectors were not timed");
      end else begin
        $display("%s workload: vectors %0d to %0d of the first strip accepted in %0.3f us", now(),
                 WORKLOAD_FIRST, setup[SETUP_WORKLOAD], workload_span / 1000.0);
        $display("FIGURE mpix_per_s %0.1f", 64.0 * workload_blocks / (workload_span / 1000.0));
      end
    end
  endtask

  function automatic void report_read_errors();
    $display("%s axi_error compared in %0d fab_clk cycles: read beats %0d OKAY, %0d EXOKAY, %0d SLVERR, %0d DECERR (%0d errors on stale beats), set %0d times, cleared by %0d fab resets",
             now(), error_cycles, response_counts[0], response_counts[1], response_counts[2], response_counts[3],
             stale_errors, error_rises, error_clears);
    for (int code = 0; code < 4; code++) begin
      if (((response_codes >> code) & 1) != 0 && response_counts[code] == 0)
        error($sformatf("no %s beat was taken although the case asks for them", code_names(1 << code)));
    end
    if (response_setting != 0 && error_rises == 0 && response_counts[2] + response_counts[3] == 0)
      $display("%s axi_error stayed 0 over %0d OKAY and %0d EXOKAY beats", now(), response_counts[0],
               response_counts[1]);
  endfunction

  // Clear the case state

  task automatic clear_state();
    loaded = 0;
    want = 0;
    blank_allowed = 1;
    periods_judged = 0;
    frames_matched = 0;
    underflow_pairs = 0;

    source_random = seed_state(case_seed, 1);
    source_beat = 0;
    source_stop_beat = -1;
    source_stopped = 0;
    source_accepted = 0;
    source_in_reset = 0;
    source_presenting = 0;
    gate_beat = -1;
    gate_event_base = 0;
    beats_accepted = 0;
    last_beat_accepted = -1;
    workload_first_time = 0;
    workload_last_time = 0;
    workload_blocks = 0.0;
    workload_span = 0.0;
    event_count = 0;
    last_event_time = 0;
    s_data = 0;
    s_last = 0;

    axi_random = seed_state(case_seed, 2);
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      read_live[slot] = 0;
      read_id[slot] = 0;
      read_index[slot] = 0;
      read_beat[slot] = 0;
      read_ready_time[slot] = 0;
      read_stale[slot] = 0;
      read_order[slot] = 0;
    end
    read_sequence = 0;
    read_presented = -1;
    read_accepted = 0;
    ar_stale_pending = 0;
    ar_waiting = 0;
    ar_payload = 0;
    axi_stall = 0;
    hold_arready = 0;
    hold_read_data = 0;
    fab_first_cycle = 0;
    proc_reset_seen = 0;
    first_after_proc_reset = 0;
    reads_issued = 0;
    stale_reads = 0;
    beats_returned = 0;
    read_handshakes = 0;
    last_read_mid_burst = 0;

    response_random = seed_state(case_seed, 4);
    response_setting = 0;
    response_codes = 0;
    single_mask = 0;
    single_countdown = 0;
    stale_error_pending = 0;
    read_coded = 0;
    error_cycles = 0;
    error_low_cycles = 0;
    low_before_rise = 0;
    for (int code = 0; code < 4; code++) response_counts[code] = 0;
    stale_errors = 0;
    error_rises = 0;
    error_clears = 0;
    last_error_time = 0;
    coded_beats = 0;

    pix_sample_select = 0;
    raster_enabled = 0;
    raster_locked = 0;
    raster_skip = 0;
    raster_skip_line = 0;
    raster_h = 0;
    raster_v = 0;
    unlocked_cycles = 0;
    raster_frames = 0;
    period_open = 0;
    received_count = 0;
    line_end_count = 0;
    line_end_line = 0;
    raster_change_pending = 0;
    raster_change_time = 0;

    director_random = seed_state(case_seed, 3);
    reset_before_edge = 0;
    scan_clock_held = 0;
    sources_held = 0;
    clocks_frozen = 0;
    raster_paused = 0;
  endtask

  // Assert all three resets between cases, and power_up holds them for at least 200 ns more.
  task automatic separate_cases();
    avoid_fab_edge();
    proc_rst_n = 0;
    fab_rst_n = 0;
    pix_rst_n = 0;
    $display("%s case %s done, all resets asserted for the next case", now(), test_name);
  endtask

  // Watchdog, armed again for every case

  bit watchdog_armed = 0;
  realtime watchdog_deadline = 0;

  initial begin
    forever begin
      wait (watchdog_armed);
      if ($realtime < watchdog_deadline) begin
        #(watchdog_deadline - $realtime);
      end else begin
        error($sformatf("watchdog: case %s, frame %0d of %0d not displayed after %0d us", test_name, want,
                        frame_count, setup[SETUP_WATCHDOG]));
        watchdog_armed = 0;
        finish_run();
      end
    end
  end

  // Run the cases in sequence

  initial begin
    if (!read_case_list()) begin
      $display("BENCH FAIL +test and +seed must list up to %0d cases and one seed or one for each", MAX_CASES);
      $finish;
    end
    for (int number = 0; number < case_total && !finished; number++) begin
      if (number > 0) separate_cases();
      case_number = number;
      test_name = case_names[number];
      case_seed = case_seeds[number];
      case_errors = error_count;
      clear_state();
      if (!load_case()) begin
        $display("BENCH FAIL case %s is missing or malformed", test_name);
        finished = 1;
        $finish;
        break;
      end
      watchdog_deadline = $realtime + real'(setup[SETUP_WATCHDOG]) * 1000.0;
      watchdog_armed = 1;
      run_case();
      watchdog_armed = 0;
      if (finished) break;
      if (error_count > case_errors) begin
        $display("%s case %s failed with %0d errors", now(), test_name, error_count - case_errors);
        finish_run();
        break;
      end
      $display("%s case %s passed, %0d blank pairs in active video", now(), test_name, underflow_pairs);
      underflow_total += underflow_pairs;
      underflow_pairs = 0;
    end
    finish_run();
  end

endmodule
