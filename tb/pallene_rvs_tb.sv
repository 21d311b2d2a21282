// ------------------------------------------------------------------
// pallene_rvs_tb.sv
// Self-checking top-level testbench of the solver
// ------------------------------------------------------------------

module pallene_rvs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pallene_model_pkg::*;
  import pallene_tb_pkg::*;

  // ================================================================
  // Design under test
  // ================================================================

  logic        clk_core;
  logic        clk_apb;
  logic        rst_core_n;
  logic        rst_apb_n;

  logic [63:0] source_data  [SLOPES];
  logic [7:0]  source_keep  [SLOPES];
  logic        source_user  [SLOPES];
  logic        source_last  [SLOPES];
  logic        source_valid [SLOPES];
  logic        source_ready [SLOPES];

  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  pallene_rvs dut (
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .rst_core_n     (rst_core_n),
    .rst_apb_n      (rst_apb_n),
    .s_axis_a_tdata (source_data[0]),
    .s_axis_a_tkeep (source_keep[0]),
    .s_axis_a_tuser (source_user[0]),
    .s_axis_a_tlast (source_last[0]),
    .s_axis_a_tvalid(source_valid[0]),
    .s_axis_a_tready(source_ready[0]),
    .s_axis_b_tdata (source_data[1]),
    .s_axis_b_tkeep (source_keep[1]),
    .s_axis_b_tuser (source_user[1]),
    .s_axis_b_tlast (source_last[1]),
    .s_axis_b_tvalid(source_valid[1]),
    .s_axis_b_tready(source_ready[1]),
    .s_axis_c_tdata (source_data[2]),
    .s_axis_c_tkeep (source_keep[2]),
    .s_axis_c_tuser (source_user[2]),
    .s_axis_c_tlast (source_last[2]),
    .s_axis_c_tvalid(source_valid[2]),
    .s_axis_c_tready(source_ready[2]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  real    period_ns    = 0.889;
  real    core_high_ns = 0.445;
  real    core_low_ns  = 0.444;
  longint core_cycle   = 0;

  // high phase rounded to 1 ps, low phase takes the rest
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    clk_core     = 1'b0;
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  // the APB clock starts off the core grid
  initial begin
    clk_apb = 1'b0;
    #1.37;
    forever begin
      clk_apb = 1'b1;
      #2.5;
      clk_apb = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ================================================================
  // Errors and end of run
  // ================================================================

  int    errors         = 0;
  string test_name      = "";
  int    frames_checked = 0;
  int    words_checked  = 0;
  int    words_won      = 0;
  int    words_valid    = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %t, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s: %0d frames and %0d words checked, %0d with a winner, %0d valid",
               test_name, frames_checked, words_checked, words_won, words_valid);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string describe(input logic [63:0] word);
    
    return $sformatf("range %0d velocity %0d score %0d channel %0d rank %0d valid %0d tag %0d u %b tie %0d",
                     word[15:0], $signed(word[31:16]), word[47:32], word[53:48], word[54],
                     word[55], word[59:56], word[61:60], word[62]);
  endfunction

  // ================================================================
  // Ingress sources
  // ================================================================

  localparam int BEAT_DEPTH = 16384;

  beat_t  beat_store     [SLOPES][BEAT_DEPTH];
  int     beat_head      [SLOPES];
  int     beat_count     [SLOPES];
  bit     source_taken   [SLOPES];
  int     source_rate    [SLOPES];
  bit     source_hold    [SLOPES];
  bit     source_flood   = 0;
  int     accepted_beats [SLOPES];
  bit     source_pending [SLOPES];
  beat_t  source_held    [SLOPES];
  longint accept_cycles  [SLOPES][2 * PIXELS];
  int     source_await   [SLOPES];
  longint last_accept    = 0;

  initial begin
    for (int s = 0; s < SLOPES; s++) begin
      source_valid[s] = 1'b0;
      source_data[s]  = '0;
      source_keep[s]  = '0;
      source_user[s]  = 1'b0;
      source_last[s]  = 1'b0;
      source_rate[s]  = 100;
      source_hold[s]  = 0;
      source_taken[s] = 0;
      accepted_beats[s] = 0;
      beat_head[s]      = 0;
      beat_count[s]     = 0;
      source_pending[s] = 0;
      source_held[s]    = '0;
      source_await[s]   = 0;
    end
  end

  function automatic void push_beat(input int s, input beat_t beat);
    if (beat_count[s] == BEAT_DEPTH) begin
      fail("beat store full");
      return;
    end
    beat_store[s][(beat_head[s] + beat_count[s]) % BEAT_DEPTH] = beat;
    beat_count[s]++;
  endfunction

  // peaks given past the eighth
  localparam int SPILL = 8;

  // Frames and pixels are queued as requests and encoded into beats by the
  // driver below, so the encoder has one call site and stays small in the
  // simulator's build.
  typedef struct {
    int          slope;
    int          tag;
    int          pixel_count;
    int          style;
    int          fewest;
    int          most;
    bit          with_start;
    int          spurious_at;
    int          misplaced_at;
    int          overflow_at;
    bit          single;
    pixel_word_t word;
    int          spill_count;
    logic [27:0] spill [SPILL];
  } request_t;

  request_t requests [$];

  function automatic void expand_request(input request_t request);
    for (int p = 0; p < request.pixel_count; p++) begin
      logic [27:0] peaks[$];
      beat_t       beats[$];
      int          count;
      bit          frame_start;
      int          style;
      int          misplaced;

      peaks.delete();
      beats.delete();
      if (request.single) begin
        for (int k = 0; k < PEAKS; k++) begin
          if (request.word[224 + k]) begin
            peaks.push_back(request.word[28*k +: 28]);
          end
        end
        for (int i = 0; i < request.spill_count && i < SPILL; i++) begin
          peaks.push_back(request.spill[i]);
        end
      end else begin
        count = random_range(request.fewest, request.most);
        if (p == request.overflow_at) begin
          count = random_range(9, 14);
        end
        if (p == request.misplaced_at && count < 3) begin
          count = 3;
        end
        for (int i = 0; i < count; i++) begin
          peaks.push_back(random_peak());
        end
      end

      frame_start = (p == 0 && request.with_start) || p == request.spurious_at;
      style       = (p == request.misplaced_at) ? 0 : request.style;
      misplaced   = (p == request.misplaced_at) ? 1 : 0;
      pixel_beats(beats, peaks, frame_start, 4'(request.tag), style, misplaced);
      foreach (beats[i]) begin
        push_beat(request.slope, beats[i]);
      end
    end
  endfunction

  // a raised TVALID stays up until its transfer
  always @(negedge clk_core) begin
    while (requests.size() > 0) begin
      expand_request(requests.pop_front());
    end
    for (int s = 0; s < SLOPES; s++) begin
      if (source_valid[s] && source_taken[s]) begin
        source_valid[s] = 1'b0;
      end
      source_taken[s] = 0;

      // An awaiting slope waits for TREADY to fall and offers its next beat
      // in the first cycle that TREADY is 1 again.
      if (source_await[s] == 2 && source_ready[s] === 1'b0) begin
        source_await[s] = 1;
      end else if (source_await[s] == 1 && source_ready[s] === 1'b1) begin
        source_await[s] = 0;
      end
      // A flooding slope offers a filler beat in every cycle. It is used
      // only with the core pin low, where no beat reaches the model.
      if (!source_valid[s] && source_flood) begin
        source_data[s][31:0]  = random_word();
        source_data[s][63:32] = random_word();
        source_keep[s]        = 8'hFF;
        source_user[s]        = 1'b0;
        source_last[s]        = 1'b1;
        source_valid[s]       = 1'b1;
      end else if (!source_valid[s] && !source_hold[s] && source_await[s] == 0 && beat_count[s] > 0
                   && chance(source_rate[s])) begin
        {source_user[s], source_last[s], source_keep[s], source_data[s]} = beat_store[s][beat_head[s]];
        beat_head[s]  = (beat_head[s] + 1) % BEAT_DEPTH;
        beat_count[s]--;
        source_valid[s] = 1'b1;
      end
    end
  end

  // a source reset with the core drops its queued beats and its offer
  function automatic void flush_source(input int s);
    beat_head[s]    = 0;
    beat_count[s]   = 0;
    source_valid[s] = 1'b0;
    source_taken[s] = 0;
  endfunction

  function automatic bit sources_idle();
    if (requests.size() > 0) begin
      return 0;
    end
    for (int s = 0; s < SLOPES; s++) begin
      if (source_valid[s] || beat_count[s] > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // frame with optional faults; a negative position disables each fault
  function automatic void push_frame(input int         s,
                                     input logic [3:0] tag,
                                     input int         pixel_count,
                                     input int         style,
                                     input int         fewest,
                                     input int         most,
                                     input bit         with_start,
                                     input int         spurious_at,
                                     input int         misplaced_at,
                                     input int         overflow_at);
    request_t request;
    request.slope        = s;
    request.tag          = int'(tag);
    request.pixel_count  = pixel_count;
    request.style        = style;
    request.fewest       = fewest;
    request.most         = most;
    request.with_start   = with_start;
    request.spurious_at  = spurious_at;
    request.misplaced_at = misplaced_at;
    request.overflow_at  = overflow_at;
    request.single       = 0;
    request.word         = '0;
    request.spill_count  = 0;
    requests.push_back(request);
  endfunction

  function automatic void push_frames(input logic [3:0] tag, input int style, input int fewest, input int most);
    for (int s = 0; s < SLOPES; s++) begin
      push_frame(s, tag, PIXELS, style, fewest, most, 1, -1, -1, -1);
    end
  endfunction

  function automatic request_t word_request(input int s, input pixel_word_t word, input bit frame_start,
                                            input logic [3:0] tag, input int style);
    request_t request;
    request.slope        = s;
    request.tag          = int'(tag);
    request.pixel_count  = 1;
    request.style        = style;
    request.fewest       = 0;
    request.most         = 0;
    request.with_start   = frame_start;
    request.spurious_at  = -1;
    request.misplaced_at = -1;
    request.overflow_at  = -1;
    request.single       = 1;
    request.word         = word;
    request.spill_count  = 0;
    return request;
  endfunction

  // one pixel of given peaks
  function automatic void push_word_pixel(input int s, input pixel_word_t word, input bit frame_start,
                                          input logic [3:0] tag, input int style);
    requests.push_back(word_request(s, word, frame_start, tag, style));
  endfunction

  // eight given peaks and more that overflow, two a beat
  function automatic void push_overflow_pixel(input int          s,
                                              input pixel_word_t word,
                                              input logic [27:0] spill [SPILL],
                                              input int          spill_count,
                                              input bit          frame_start,
                                              input logic [3:0]  tag);
    request_t request;
    request             = word_request(s, word, frame_start, tag, 0);
    request.spill_count = spill_count;
    request.spill       = spill;
    requests.push_back(request);
  endfunction

  // ================================================================
  // Egress sink
  // ================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_TOGGLE = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_STOP   = 3;

  int sink_mode    = SINK_READY;
  int sink_percent = 50;

  initial begin
    m_axis_tready = 1'b0;
  end

  always @(negedge clk_core) begin
    case (sink_mode)
      SINK_READY:  m_axis_tready = 1'b1;
      SINK_TOGGLE: m_axis_tready = !m_axis_tready;
      SINK_RANDOM: m_axis_tready = chance(sink_percent);
      default:     m_axis_tready = 1'b0;
    endcase
  end

  // ================================================================
  // Scoreboard
  // ================================================================

  config_t      configs [$];
  int           current_config   = 0;
  int           loaded_config    = 0;
  bit           commit_open      = 0;
  int           frame_min_config [$];
  int           check_pixel      = 0;
  int           check_rank       = 0;
  logic [63:0]  candidate_mask   = '0;
  result_pair_t candidate_result [64];
  int           frames_started   = 0;
  longint       frame_start_cycles [$];
  logic [3:0]   checked_tags     [$];
  logic [127:0] file_expect      [int];
  bit           directed_mode    = 0;
  bit           seen_dr1         = 0;
  bit           seen_integer_kb  = 0;

  function automatic int lowest_bit(input logic [63:0] mask);
    
    for (int c = 0; c < 64; c++) begin
      if (mask[c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void start_frame_check();
    int low;
    low = (frame_min_config[0] > current_config) ? frame_min_config[0] : current_config;
    candidate_mask = '0;
    for (int c = low; c < configs.size(); c++) begin
      if (configs[c].enable) begin
        candidate_mask[c] = 1'b1;
      end
    end
    if (candidate_mask == '0) begin
      fail($sformatf("frame tag %0d is solved with no enabled configuration committed", solved_tags[0]));
      candidate_mask[configs.size() - 1] = 1'b1;
    end
    frames_started++;
    frame_start_cycles.push_back(core_cycle);
  endfunction

  // hand-computed results of the two review cases
  function automatic void check_hand_values(input logic [3:0] tag, input logic [63:0] word);
    if (!directed_mode || check_pixel != 0 || check_rank != 0) begin
      return;
    end
    if (tag == 4'd1) begin
      seen_dr1 = 1;
      if (word[15:0] != 16'd32000 || word[31:16] != 16'd32000 || word[47:32] != 16'd0
          || word[55] != 1'b1 || word[61:60] != 2'b00) begin
        fail($sformatf("DR-1 case: expected range 32000, velocity 32000, score 0, u 0, got %s", describe(word)));
      end
    end
    if (tag == 4'd3) begin
      seen_integer_kb = 1;
      if (word[15:0] != 16'd6400 || word[47:32] != 16'd0 || word[55] != 1'b1 || word[61:60] != 2'b00) begin
        fail($sformatf("integer K_B case: expected range 6400, score 0, u 0, got %s", describe(word)));
      end
    end
  endfunction

  function automatic void check_word(input logic [63:0] word, input logic last);
    logic [3:0]  tag;
    logic [63:0] match;
    int          key;

    if (solved_tags.size() == 0) begin
      fail($sformatf("egress word with no frame to solve: %s", describe(word)));
      return;
    end
    tag = solved_tags[0];
    if (check_pixel == 0 && check_rank == 0) begin
      start_frame_check();
    end

    // expected words of this pixel under every candidate configuration
    if (check_rank == 0) begin
      for (int c = 0; c < configs.size(); c++) begin
        if (candidate_mask[c]) begin
          candidate_result[c] = solve_pixel(configs[c], solved_words[check_pixel],
                                            solved_words[PIXELS + check_pixel],
                                            solved_words[2 * PIXELS + check_pixel], check_pixel, tag);
        end
      end
    end

    match = '0;
    for (int c = 0; c < configs.size(); c++) begin
      if (candidate_mask[c] && candidate_result[c][check_rank] === word) begin
        match[c] = 1'b1;
      end
    end
    if (match == '0) begin
      int c;
      c = lowest_bit(candidate_mask);
      fail($sformatf("frame tag %0d pixel %0d rank %0d: got %016h (%s), expected %016h (%s) from configuration %0d",
                     tag, check_pixel, check_rank, word, describe(word), candidate_result[c][check_rank],
                     describe(candidate_result[c][check_rank]), c));
    end else begin
      candidate_mask = match;
    end

    if (last !== check_rank[0]) begin
      fail($sformatf("TLAST %b on rank %0d of pixel %0d", last, check_rank, check_pixel));
    end

    key = 64 * int'(tag) + check_pixel;
    if (directed_mode && file_expect.exists(key)) begin
      logic [63:0] expected;
      expected = file_expect[key][64*check_rank +: 64];
      if (word !== expected) begin
        fail($sformatf("directed case tag %0d pixel %0d rank %0d: got %s, file gives %s",
                       tag, check_pixel, check_rank, describe(word), describe(expected)));
      end
    end
    check_hand_values(tag, word);

    // next word
    words_checked++;
    words_won   += (word[47:32] != 16'hFFFF) ? 1 : 0;
    words_valid += word[55] ? 1 : 0;
    check_rank++;
    if (check_rank == 2) begin
      check_rank = 0;
      check_pixel++;
    end
    if (check_pixel == PIXELS) begin
      check_pixel    = 0;
      current_config = lowest_bit(candidate_mask);
      for (int i = 0; i < 3 * PIXELS; i++) begin
        void'(solved_words.pop_front());
      end
      checked_tags.push_back(solved_tags.pop_front());
      void'(frame_min_config.pop_front());
      frames_checked++;
    end
  endfunction

  // ================================================================
  // Macro access counts
  // ================================================================

  localparam int BANK_WORDS  = 64;
  localparam int QUEUE_WORDS = 128;

  // counts and results at the last core cycle in reset
  int unsigned mark_edges  [$];
  int unsigned mark_reads  [$];
  int unsigned mark_writes [$];
  int          mark_frames = 0;
  int          mark_words  = 0;
  bit          marked      = 0;

  int unsigned mark_gate_edges [$];

  function automatic void mark_accesses();
`ifdef ICG_EDGE_COUNT
    mark_gate_edges = icg_edge_pkg::edges;
`endif
    mark_edges  = fakeram7_access_pkg::edges;
    mark_reads  = fakeram7_access_pkg::reads;
    mark_writes = fakeram7_access_pkg::writes;
    mark_frames = frames_checked;
    mark_words  = words_checked;
    marked      = 1;
  endfunction

  // Counts since the last core reset, once every beat is taken and every
  // granted frame is out. A granted frame reads each of its three banks once
  // per pixel, and a closed frame has written its bank 64 times, padding
  // included. A frame still open has written one word per pixel. The queue
  // takes and gives each result word once, and a macro's clock passes only
  // the edges of its accesses.
  function automatic void check_accesses();
    int          banks;
    int          queues;
    int          frames;
    int          words;
    int          held;
    int          open_pixels;
    longint      bank_reads;
    longint      bank_writes;
    longint      expected_writes;
    int          residues [$];
    int          open_counts [$];

    if (!marked || fakeram7_access_pkg::names.size() != mark_edges.size()) begin
      fail("macro access counts: no core reset with every macro model counting");
      return;
    end
    frames      = frames_checked - mark_frames;
    words       = words_checked - mark_words;
    banks       = 0;
    queues      = 0;
    bank_reads  = 0;
    bank_writes = 0;
    for (int m = 0; m < fakeram7_access_pkg::names.size(); m++) begin
      int unsigned edges;
      int unsigned reads;
      int unsigned writes;
      string       name;
      name   = fakeram7_access_pkg::names[m];
      edges  = fakeram7_access_pkg::edges[m] - mark_edges[m];
      reads  = fakeram7_access_pkg::reads[m] - mark_reads[m];
      writes = fakeram7_access_pkg::writes[m] - mark_writes[m];
      if (edges != reads + writes) begin
        fail($sformatf("%s: %0d clock edges for %0d reads and %0d writes", name, edges, reads, writes));
      end
      if (fakeram7_access_pkg::depths[m] == BANK_WORDS) begin
        banks++;
        bank_reads  += reads;
        bank_writes += writes;
        if (reads % BANK_WORDS != 0) begin
          fail($sformatf("%s: %0d reads, not whole frames of %0d pixels", name, reads, BANK_WORDS));
        end
        residues.push_back(writes % BANK_WORDS);
      end else if (fakeram7_access_pkg::depths[m] == QUEUE_WORDS) begin
        queues++;
        if (writes != words || reads != words) begin
          fail($sformatf("%s: %0d writes and %0d reads for %0d result words", name, writes, reads, words));
        end
      end
    end
    if (banks != 2 * SLOPES || queues != 1) begin
      fail($sformatf("macro access counts: %0d bank and %0d queue models, expected %0d and 1",
                     banks, queues, 2 * SLOPES));
      return;
    end

    // Frames held or discarded were written but never read.
    held        = discarded_frames;
    open_pixels = 0;
    for (int s = 0; s < SLOPES; s++) begin
      held += closed_count[s];
      open_counts.push_back(slope_frame_open[s] ? slope_pixel[s] : 0);
      open_pixels += open_counts[s];
    end
    expected_writes = longint'(BANK_WORDS) * (SLOPES * frames + held) + open_pixels;
    if (bank_reads != longint'(SLOPES) * BANK_WORDS * frames) begin
      fail($sformatf("banks: %0d reads for %0d frames solved since the core reset, expected %0d",
                     bank_reads, frames, SLOPES * BANK_WORDS * frames));
    end
    if (bank_writes != expected_writes) begin
      fail($sformatf("banks: %0d writes for %0d frames solved, %0d held or discarded and %0d open pixels, expected %0d",
                     bank_writes, frames, held, open_pixels, expected_writes));
    end

    // each open frame's pixels lie in one bank, every other bank holds whole frames
    for (int s = 0; s < SLOPES; s++) begin
      open_counts.push_back(0);
    end
    residues.sort();
    open_counts.sort();
    for (int b = 0; b < 2 * SLOPES; b++) begin
      if (residues[b] != open_counts[b]) begin
        fail($sformatf("banks: writes past whole frames %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d",
                       residues[0], residues[1], residues[2], residues[3], residues[4], residues[5],
                       open_counts[0], open_counts[1], open_counts[2], open_counts[3], open_counts[4],
                       open_counts[5]));
        break;
      end
    end
  endfunction

  // ================================================================
  // Lane gate edge counts
  // ================================================================

  // A lane's five operand stages load once for each existing pairing that
  // passes through the lane (specification, section 8), and their gates
  // share one reset term, so once the pipeline is empty every one of them
  // has passed the same number of edges since the last core reset. The gate
  // models count them. The check runs only where the project's clock-gate
  // model is compiled ahead of the testbench, which defines ICG_EDGE_COUNT,
  // and where every gate of a lane is that model. The sign-off command models
  // the kit's cells from their Liberty views, and the layout swaps the gates
  // for other clock-gate cells, so there the log says once that the check
  // did not run.
  localparam int    GATE_LANES  = 16;
  localparam int    GATE_STAGES = 5;
  localparam string GATE_STAGE_NAMES [GATE_STAGES] = '{"multiply", "predict", "reduce", "select", "score"};

  int gate_index [GATE_LANES][GATE_STAGES];
  bit gates_found     = 0;
  int gate_lanes      = 0;
  bit gates_unchecked = 0;

  function automatic bit name_has(input string name, input string part);
    for (int at = 0; at + part.len() <= name.len(); at++) begin
      if (name.substr(at, at + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

`ifdef ICG_EDGE_COUNT
  function automatic void find_gates();
    for (int l = 0; l < GATE_LANES; l++) begin
      for (int g = 0; g < GATE_STAGES; g++) begin
        gate_index[l][g] = -1;
        for (int i = 0; i < icg_edge_pkg::names.size(); i++) begin
          if (name_has(icg_edge_pkg::names[i], $sformatf("g_lane[%0d].u_lane.u_%s_gate.", l, GATE_STAGE_NAMES[g]))) begin
            gate_index[l][g] = i;
          end
        end
      end
    end
    gates_found = 1;
  endfunction

`endif

  function automatic void check_gate_edges();
`ifdef ICG_EDGE_COUNT
    int checked;
    int partial;
    if (!gates_found) begin
      find_gates();
    end
    if (!marked || icg_edge_pkg::names.size() != mark_gate_edges.size()) begin
      fail("lane gate edges: no core reset with every gate model counting");
      return;
    end
    checked = 0;
    partial = 0;
    for (int l = 0; l < GATE_LANES; l++) begin
      int found;
      found = 0;
      for (int g = 0; g < GATE_STAGES; g++) begin
        found += (gate_index[l][g] >= 0);
      end
      if (found == GATE_STAGES) begin
        int unsigned first;
        checked++;
        first = icg_edge_pkg::edges[gate_index[l][0]] - mark_gate_edges[gate_index[l][0]];
        for (int g = 1; g < GATE_STAGES; g++) begin
          int unsigned count;
          count = icg_edge_pkg::edges[gate_index[l][g]] - mark_gate_edges[gate_index[l][g]];
          if (count != first) begin
            fail($sformatf("lane %0d: the %s gate passed %0d edges since the core reset, the %s gate %0d",
                           l, GATE_STAGE_NAMES[g], count, GATE_STAGE_NAMES[0], first));
          end
        end
      end else if (found != 0) begin
        partial++;
      end
    end
    if ((checked == 0 || partial != 0) && !gates_unchecked) begin
      if (checked == 0 && partial == 0) begin
        $display("NOTE lane gate edges not checked: no lane gate is the counting model");
      end else begin
        $display("NOTE lane gate edges not checked in %0d lanes: their gates are not all the counting model",
                 partial);
      end
      gates_unchecked = 1;
    end
    gate_lanes = checked;
`else
    if (!gates_unchecked) begin
      $display("NOTE lane gate edges not checked: the clock-gate cells are not the counting model");
      gates_unchecked = 1;
    end
`endif
  endfunction

  // ================================================================
  // Core port monitor
  // ================================================================

  int    core_low_edges    = 0;
  bit    core_reset_seen   = 0;
  bit    egress_pending    = 0;
  logic [64:0] egress_held = '0;
  bit    rank1_due         = 0;
  bit    word_taken        = 0;
  logic [63:0] last_taken  = '0;
  bit    watch_tready      = 0;

  // first cycles after a core reset: TREADY of each slope and the first
  // egress word, each with whether the other side was ready in it
  bit    ready_watch   [SLOPES] = '{default: 0};
  bit    ready_offered [SLOPES] = '{default: 0};
  bit    egress_watch    = 0;
  bit    egress_first_ok = 0;

  // cycles in which an offered beat waits out of reset
  longint ingress_waits = 0;

  // Handshakes from the third edge after a reset pin falls are looked for
  // only while edge_watch is set, since at power-up the ports are still
  // unknown at that edge.
  bit edge_watch        = 0;
  int edge_core_offers  = 0;
  int edge_apb_accesses = 0;

  // egress watched while the solver must be off
  bit egress_quiet      = 0;
  bit egress_offered    = 0;

  // Drops the configurations that no frame can use any more, between
  // frames and with no commit open.
  function automatic void compact_configs();
    int first;
    first = (current_config > loaded_config) ? current_config : loaded_config;
    if (first > configs.size() - 1) begin
      first = configs.size() - 1;
    end
    if (solved_tags.size() > 0 || commit_open || first <= 0) begin
      return;
    end
    for (int i = 0; i < first; i++) begin
      void'(configs.pop_front());
    end
    current_config -= first;
    loaded_config  -= first;
  endfunction

  function automatic void flush_core();
    reset_framing();
    frame_min_config.delete();
    check_pixel    = 0;
    check_rank     = 0;
    loaded_config  = 0;
    current_config = commit_open ? configs.size() - 1 : configs.size();
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;

    if (!rst_core_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    in_reset = !rst_core_n && core_low_edges >= 4;

    // no beat taken from the third edge after the fall
    if (edge_watch && !rst_core_n && core_low_edges >= 3) begin
      if (core_low_edges == 3 && source_valid[0] && source_valid[1] && source_valid[2]) begin
        edge_core_offers++;
      end
      if ({source_ready[0], source_ready[1], source_ready[2]} !== 3'b000) begin
        fail($sformatf("TREADY %b%b%b (A, B, C) at core edge %0d after rst_core_n fell, with TVALID %b%b%b",
                       source_ready[0], source_ready[1], source_ready[2], core_low_edges,
                       source_valid[0], source_valid[1], source_valid[2]));
      end
    end
    if (egress_quiet && !egress_offered && m_axis_tvalid === 1'b1) begin
      egress_offered = 1;
      fail($sformatf("egress word offered before the first commit after the core reset: %s", describe(m_axis_tdata)));
    end

    // ports in reset
    if (in_reset) begin
      for (int s = 0; s < SLOPES; s++) begin
        if (source_ready[s] !== 1'b0) begin
          fail($sformatf("slope %0d TREADY is not 0 in core reset", s));
        end
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not 0 in core reset");
      end
      if (core_low_edges == 4) begin
        flush_core();
      end
      mark_accesses();
      core_reset_seen = 1;
    end

    // no unknown control output once reset has acted, and no unknown word
    if (core_reset_seen) begin
      if ($isunknown({source_ready[0], source_ready[1], source_ready[2], m_axis_tvalid, m_axis_tlast})) begin
        fail($sformatf("unknown value on a core control output: tready %b%b%b, tvalid %b, tlast %b",
                       source_ready[0], source_ready[1], source_ready[2], m_axis_tvalid, m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail($sformatf("unknown bits in an offered egress word: %h", m_axis_tdata));
      end
    end

    // first cycle of TREADY = 1 and first offered word after a core reset
    if (rst_core_n && !in_reset) begin
      for (int s = 0; s < SLOPES; s++) begin
        if (ready_watch[s] && source_ready[s] === 1'b1) begin
          ready_watch[s]   = 0;
          ready_offered[s] = source_valid[s];
        end
      end
      if (egress_watch && m_axis_tvalid === 1'b1) begin
        egress_watch    = 0;
        egress_first_ok = m_axis_tready === 1'b1;
      end
    end

    // ingress transfers
    for (int s = 0; s < SLOPES; s++) begin
      beat_t beat;
      beat = make_beat(source_user[s], source_last[s], source_keep[s], source_data[s]);
      if (rst_core_n && source_pending[s] && (!source_valid[s] || beat !== source_held[s])) begin
        fail($sformatf("slope %0d source changed a beat before its transfer", s));
      end
      source_pending[s] = source_valid[s] && !source_ready[s];
      if (rst_core_n && !in_reset && source_pending[s]) begin
        ingress_waits++;
      end
      source_held[s]    = beat;
      if (core_reset_seen && source_valid[s] && source_ready[s] === 1'b1) begin
        source_taken[s] = 1;
        if (rst_core_n) begin
          ingress_beat(s, source_data[s], source_keep[s], source_user[s], source_last[s]);
          accepted_beats[s]++;
          last_accept = core_cycle;
          if (watch_tready && accepted_beats[s] <= 2 * PIXELS) begin
            accept_cycles[s][accepted_beats[s] - 1] = core_cycle;
          end
        end
      end
    end
    if (core_reset_seen && model_errors > 0) begin
      fail("a slope closed more frames than the model holds");
      model_errors = 0;
    end
    while (frame_min_config.size() < solved_tags.size()) begin
      frame_min_config.push_back(loaded_config);
    end

    // egress transfers and AXI4-Stream rules
    if (core_reset_seen && !in_reset) begin
      if (rst_core_n && egress_pending
          && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== egress_held)) begin
        fail("egress TVALID fell or TDATA/TLAST changed without a transfer");
      end
      if (m_axis_tvalid === 1'b1 && solved_tags.size() == 0) begin
        fail($sformatf("egress TVALID with no result due: %s", describe(m_axis_tdata)));
      end
      // A rank 0 word is offered only once its rank 1 word is held behind
      // it, so rank 1 follows in the cycle after rank 0's transfer.
      if (rst_core_n && rank1_due && m_axis_tvalid !== 1'b1) begin
        fail("egress: no rank 1 word offered in the cycle after a rank 0 transfer");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (word_taken && m_axis_tdata === last_taken) begin
          fail($sformatf("egress word transferred twice: %s", describe(m_axis_tdata)));
        end
        check_word(m_axis_tdata, m_axis_tlast);
      end
      rank1_due      = rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b0;
      word_taken     = rst_core_n && (word_taken || (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1));
      last_taken     = (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) ? m_axis_tdata : last_taken;
      egress_pending = rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      egress_held    = {m_axis_tlast, m_axis_tdata};
    end else begin
      egress_pending = 0;
      rank1_due      = 0;
      word_taken     = 0;
    end
  end

  // ================================================================
  // APB master and register model
  // ================================================================

  logic [31:0] visible [VISIBLE];
  int          apb_low_edges    = 0;
  int          apb_high_edges   = 0;
  bit          apb_reset_seen   = 0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    for (int i = 0; i < VISIBLE; i++) begin
      visible[i] = '0;
    end
  end

  // ports in reset, PREADY out of reset
  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end

    // no transfer ends from the third edge after the fall
    if (edge_watch && !rst_apb_n && apb_low_edges >= 3) begin
      if (apb_low_edges == 3 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
        edge_apb_accesses++;
      end
      if (apb_pready !== 1'b0) begin
        string transfer;
        transfer = "";
        if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1) begin
          transfer = $sformatf(", so the write to %h ends with pslverr %b", apb_paddr, apb_pslverr);
        end else if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
          transfer = $sformatf(", so the read of %h ends with pslverr %b", apb_paddr, apb_pslverr);
        end
        fail($sformatf("apb_pready %b at clk_apb edge %0d after rst_apb_n fell%s", apb_pready, apb_low_edges,
                       transfer));
      end
    end

    if (!rst_apb_n && apb_low_edges >= 4) begin
      apb_reset_seen = 1;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
        fail($sformatf("APB outputs in reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end
    end
    if (apb_reset_seen && rst_apb_n && apb_high_edges >= 5 && apb_pready !== 1'b1) begin
      fail("apb_pready is not 1 out of reset");
    end
    if (apb_reset_seen && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      fail($sformatf("unknown value on an APB output: pready %b, pslverr %b, prdata %h",
                     apb_pready, apb_pslverr, apb_prdata));
    end
  end

  function automatic int visible_index(input logic [11:0] address);
    
    for (int i = 0; i < VISIBLE; i++) begin
      if (visible_address(i) == {address[11:2], 2'b00}) begin
        return i;
      end
    end
    return -1;
  endfunction

  // first access after an APB reset: its setup phase takes the first cycle
  // in which PREADY is 1 again
  bit   apb_at_ready = 0;
  event commit_edge;

  task automatic apb_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            input  logic [3:0]  strobe,
                            output logic [31:0] read_data,
                            output logic        error);
    @(negedge clk_apb);
    if (apb_at_ready) begin
      int waited;
      apb_at_ready = 0;
      if (apb_pready === 1'b1) begin
        fail("first access after the APB reset: PREADY was already 1");
      end
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 20) begin
        @(negedge clk_apb);
        waited++;
      end
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random_word();
    apb_pstrb   = write ? strobe : 4'h0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    if (write && {address[11:2], 2'b00} == ADDR_COMMIT) begin
      -> commit_edge;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low in the access phase at %h", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 12'(random_word());
    apb_pwdata  = random_word();
  endtask

  task automatic write_step(input logic [11:0] address,
                           input logic [31:0] data,
                           input logic [3:0]  strobe = 4'hF,
                           input bit          expect_error = 0);
    logic [31:0] read_data;
    logic        error;
    int          index;
    apb_access(1, address, data, strobe, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    index = visible_index(address);
    if (!expect_error && index >= 0) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          visible[index][8*b +: 8] = data[8*b +: 8] & writable_mask(address)[8*b +: 8];
        end
      end
    end
  endtask

  // reads and checks what the map fixes; STATUS and FLAGS go back to the caller
  task automatic read_step(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic [11:0] word;
    int   index;
    apb_access(0, address, '0, 4'h0, data, error);
    word  = {address[11:2], 2'b00};
    index = visible_index(address);
    if (error !== !mapped(address)) begin
      fail($sformatf("read of %h: pslverr %b", address, error));
    end
    if (!mapped(address) && data !== 32'd0) begin
      fail($sformatf("read of unmapped %h gives %h", address, data));
    end
    if (word == ADDR_ID && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    if (word == ADDR_COMMIT && data !== 32'd0) begin
      fail($sformatf("COMMIT reads %h", data));
    end
    if (word == ADDR_STATUS && data[31:2] !== '0) begin
      fail($sformatf("STATUS reads %h", data));
    end
    if (word == ADDR_FLAGS && data[31:13] !== '0) begin
      fail($sformatf("FLAGS reads %h", data));
    end
    if (index >= 0 && data !== visible[index]) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, visible[index]));
    end
  endtask

  task automatic pready_step();
    int waited;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
      if (waited > 20) begin
        fail("apb_pready does not return after reset");
        finish_run();
      end
    end while (apb_pready !== 1'b1);
  endtask

  // ================================================================
  // Configuration commit
  // ================================================================

  task automatic write_config_step(input config_t cfg);
    for (int i = 0; i < VISIBLE; i++) begin
      if (visible[i] !== config_field(cfg, i)) begin
        write_step(visible_address(i), config_field(cfg, i));
      end
    end
  endtask

  // The scoreboard takes the commit ahead of the write, so that a reset
  // started at the access edge already finds it open.
  task automatic commit_step(input bit clear = 0, input bit expect_busy = 0);
    if (!expect_busy) begin
      if (configs.size() >= 64) begin
        fail("too many configurations for the scoreboard");
      end
      configs.push_back(config_from_fields(visible));
      commit_open = 1;
      if (clear) begin
        clear_flags();
      end
    end
    write_step(ADDR_COMMIT, {30'd0, clear, 1'b1}, 4'hF, expect_busy);
  endtask

  logic [31:0] done_status = '0;

  // A COMMIT write whose answer is free: refused while BUSY = 1, else it
  // starts a commit. BUSY can fall between a STATUS read and the write.
  task automatic commit_probe_step();
    logic [31:0] read_data;
    logic        error;
    config_t     cfg;
    cfg = config_from_fields(visible);
    apb_access(1, ADDR_COMMIT, 32'h1, 4'hF, read_data, error);
    done_status = {31'd0, error};
    if (error === 1'b0) begin
      configs.push_back(cfg);
      commit_open = 1;
    end
  endtask

  // BUSY falls once the core has loaded and dropped its acknowledge. After
  // a reset the outcome is free: CORE_ENABLE then tells which set the core
  // holds, and the caller judges it.
  task automatic commit_done_step(input int limit = 6000, input bit free = 0);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_step(ADDR_STATUS, status);
      polls++;
      if (polls > limit / 3) begin
        fail("commit handshake does not finish");
        finish_run();
      end
    end while (status[0]);
    done_status = status;
    if (commit_open && free) begin
      commit_open = 0;
      if (status[1]) begin
        loaded_config = configs.size() - 1;
      end
    end else if (commit_open) begin
      commit_open   = 0;
      loaded_config = configs.size() - 1;
      if (status[1] !== configs[loaded_config].enable) begin
        fail($sformatf("STATUS.CORE_ENABLE %b after a commit of ENABLE %b", status[1], configs[loaded_config].enable));
      end
    end
  endtask

  task automatic commit_config_step(input config_t cfg, input bit clear = 0);
    write_config_step(cfg);
    commit_step(clear);
    commit_done_step();
  endtask

  task automatic core_enable_step(input bit expected);
    logic [31:0] status;
    repeat (4) @(posedge clk_apb);
    read_step(ADDR_STATUS, status);
    if (status[1] !== expected) begin
      fail($sformatf("STATUS.CORE_ENABLE %b, expected %b", status[1], expected));
    end
  endtask

  // ================================================================
  // Resets and waits
  // ================================================================

  task automatic core_reset_step(input int cycles = 8);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // an APB reset clears the visible registers and closes an open commit
  function automatic void apb_reset_model();
    commit_open = 0;
    for (int i = 0; i < VISIBLE; i++) begin
      visible[i] = '0;
    end
  endfunction

  task automatic apb_reset_step(input int cycles = 8);
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    apb_reset_model();
    repeat (cycles) @(negedge clk_apb);
    rst_apb_n = 1'b1;
  endtask

  // Both pins, each for its own count of its clock's cycles, from the
  // caller's time. order 0: both fall at once; 1: the core pin falls 3 core
  // cycles after the APB pin; 2: the APB pin falls 3 core cycles after the
  // core pin; 3: the core pin falls 7 APB cycles after the APB pin, so the
  // APB pin rises first at the minimum lengths.
  task automatic reset_pair_step(input int order, input int core_cycles = 8, input int apb_cycles = 8);
    fork
      begin
        if (order == 1) begin
          repeat (3) @(negedge clk_core);
        end else if (order == 3) begin
          repeat (7) @(negedge clk_apb);
        end
        rst_core_n = 1'b0;
        repeat (core_cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        if (order == 2) begin
          repeat (3) @(negedge clk_core);
        end
        rst_apb_n = 1'b0;
        apb_reset_model();
        repeat (apb_cycles) @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
    join
  endtask

  task automatic start_up_step();
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    apb_reset_model();
    configs.delete();
    configs.push_back('0);
    reset_framing();
    repeat (10) @(negedge clk_apb);
    rst_core_n = 1'b1;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    pready_step();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic frames_started_step(input int count, input int limit = 40000);
    longint deadline;
    deadline = core_cycle + limit;
    while (frames_started < count) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("frame %0d does not start", count));
        finish_run();
      end
    end
  endtask

  task automatic pixel_step(input int frame, input int pixel, input int limit = 40000);
    longint deadline;
    deadline = core_cycle + limit;
    while (frames_checked < frame || (frames_checked == frame && check_pixel < pixel)) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("pixel %0d of frame %0d does not come out", pixel, frame));
        finish_run();
      end
    end
  endtask

  // every beat sent and every solved frame out, then a quiet spell
  task automatic quiet_step(input int limit = 60000);
    longint deadline;
    deadline = core_cycle + limit;
    while (!sources_idle() || solved_tags.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("results missing: %0d frames due, pixel %0d of the first, sources idle %0d",
                       solved_tags.size(), check_pixel, sources_idle()));
        finish_run();
      end
    end
    wait_core(64);
    check_accesses();
    check_gate_edges();
  endtask

  task automatic flags_step();
    logic [31:0] flags;
    repeat (4) @(posedge clk_apb);
    read_step(ADDR_FLAGS, flags);
    if (flags !== flag_word()) begin
      fail($sformatf("FLAGS %h, expected %h", flags, flag_word()));
    end
  endtask

  // ================================================================
  // Operations
  // ================================================================

  // Run code posts each operation to the one process below, which runs it.
  // Every bus access, commit and wait then has one copy in the simulator's
  // build instead of one per call.
  localparam int OP_WRITE         = 1;
  localparam int OP_READ          = 2;
  localparam int OP_PREADY        = 3;
  localparam int OP_WRITE_CONFIG  = 4;
  localparam int OP_COMMIT        = 5;
  localparam int OP_COMMIT_DONE   = 6;
  localparam int OP_COMMIT_CONFIG = 7;
  localparam int OP_CORE_ENABLE   = 8;
  localparam int OP_CORE_RESET    = 9;
  localparam int OP_APB_RESET     = 10;
  localparam int OP_START_UP      = 11;
  localparam int OP_FRAMES        = 12;
  localparam int OP_PIXEL         = 13;
  localparam int OP_QUIET         = 14;
  localparam int OP_FLAGS         = 15;
  localparam int OP_RESET_PAIR    = 16;
  localparam int OP_COMMIT_PROBE  = 17;

  bit          op_pending = 0;
  int          op_code    = 0;
  logic [11:0] op_address = '0;
  logic [31:0] op_data    = '0;
  logic [3:0]  op_strobe  = '0;
  bit          op_flag    = 0;
  bit          op_flag2   = 0;
  int          op_first   = 0;
  int          op_second  = 0;
  int          op_limit   = 0;
  config_t     op_config  = '0;
  logic [31:0] op_result  = '0;

  task automatic operate(input int code);
    op_code    = code;
    op_pending = 1;
    wait (op_pending == 0);
  endtask

  initial begin
    forever begin
      wait (op_pending == 1);
      case (op_code)
        OP_WRITE:         write_step(op_address, op_data, op_strobe, op_flag);
        OP_READ:          read_step(op_address, op_result);
        OP_PREADY:        pready_step();
        OP_WRITE_CONFIG:  write_config_step(op_config);
        OP_COMMIT:        commit_step(op_flag, op_flag2);
        OP_COMMIT_DONE:   commit_done_step(op_limit, op_flag);
        OP_COMMIT_CONFIG: commit_config_step(op_config, op_flag);
        OP_CORE_ENABLE:   core_enable_step(op_flag);
        OP_CORE_RESET:    core_reset_step(op_first);
        OP_APB_RESET:     apb_reset_step(op_first);
        OP_START_UP:      start_up_step();
        OP_FRAMES:        frames_started_step(op_first, op_limit);
        OP_PIXEL:         pixel_step(op_first, op_second, op_limit);
        OP_QUIET:         quiet_step(op_limit);
        OP_FLAGS:         flags_step();
        OP_RESET_PAIR:    reset_pair_step(op_first, op_second, op_limit);
        OP_COMMIT_PROBE:  commit_probe_step();
        default:          fail($sformatf("unknown operation %0d", op_code));
      endcase
      op_pending = 0;
    end
  end

  task automatic apb_write(input logic [11:0] address,
                           input logic [31:0] data,
                           input logic [3:0]  strobe = 4'hF,
                           input bit          expect_error = 0);
    op_address = address;
    op_data    = data;
    op_strobe  = strobe;
    op_flag    = expect_error;
    operate(OP_WRITE);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    op_address = address;
    operate(OP_READ);
    data = op_result;
  endtask

  task automatic wait_pready();
    operate(OP_PREADY);
  endtask

  task automatic write_config(input config_t cfg);
    op_config = cfg;
    operate(OP_WRITE_CONFIG);
  endtask

  task automatic commit(input bit clear = 0, input bit expect_busy = 0);
    op_flag  = clear;
    op_flag2 = expect_busy;
    operate(OP_COMMIT);
  endtask

  task automatic wait_commit_done(input int limit = 6000);
    op_limit = limit;
    op_flag  = 0;
    operate(OP_COMMIT_DONE);
  endtask

  // returns 1 when the write was refused
  task automatic commit_probe(output bit refused);
    operate(OP_COMMIT_PROBE);
    refused = done_status[0];
  endtask

  // after a reset: returns STATUS
  task automatic wait_commit_free(output logic [31:0] status);
    op_limit = 6000;
    op_flag  = 1;
    operate(OP_COMMIT_DONE);
    status = done_status;
  endtask

  task automatic commit_config(input config_t cfg, input bit clear = 0);
    op_config = cfg;
    op_flag   = clear;
    operate(OP_COMMIT_CONFIG);
  endtask

  task automatic check_core_enable(input bit expected);
    op_flag = expected;
    operate(OP_CORE_ENABLE);
  endtask

  task automatic core_reset(input int cycles = 8);
    op_first = cycles;
    operate(OP_CORE_RESET);
  endtask

  task automatic apb_reset_pulse(input int cycles = 8);
    op_first = cycles;
    operate(OP_APB_RESET);
  endtask

  task automatic reset_pair(input int order, input int core_cycles = 8, input int apb_cycles = 8);
    op_first  = order;
    op_second = core_cycles;
    op_limit  = apb_cycles;
    operate(OP_RESET_PAIR);
  endtask

  task automatic start_up();
    operate(OP_START_UP);
  endtask

  task automatic wait_frames_started(input int count, input int limit = 40000);
    op_first = count;
    op_limit = limit;
    operate(OP_FRAMES);
  endtask

  task automatic wait_pixel(input int frame, input int pixel, input int limit = 40000);
    op_first  = frame;
    op_second = pixel;
    op_limit  = limit;
    operate(OP_PIXEL);
  endtask

  task automatic wait_quiet(input int limit = 60000);
    op_limit = limit;
    operate(OP_QUIET);
  endtask

  task automatic check_flags();
    operate(OP_FLAGS);
  endtask

  // ================================================================
  // Directed cases
  // ================================================================

  localparam int DIRECTED_WORDS = 16384;

  logic [31:0]  directed_memory [DIRECTED_WORDS];
  config_t      directed_configs [$];
  int           directed_tags    [$];
  int           directed_counts  [$];
  pixel_word_t  directed_words   [$];

  function automatic pixel_word_t directed_slope(inout int at);
    pixel_word_t word;
    int          count;
    word  = '0;
    count = directed_memory[at];
    for (int k = 0; k < count && k < PEAKS; k++) begin
      word[28*k +: 28] = directed_memory[at + 1 + k][27:0];
      word[224 + k]    = 1'b1;
    end
    at += 9;
    return word;
  endfunction

  // loads the file and holds the model to its expected words
  task automatic load_directed();
    int    at;
    int    cases;
    string path;
    path = "tests/cases/directed.hex";
    void'($value$plusargs("cases=%s", path));
    for (int i = 0; i < DIRECTED_WORDS; i++) begin
      directed_memory[i] = '1;
    end
    $readmemh(path, directed_memory);
    at    = 0;
    cases = 0;
    while (directed_memory[at] != 32'd0) begin
      logic [31:0] fields [VISIBLE];
      config_t     cfg;
      int          count;
      int          tag;
      if (directed_memory[at] === '1 || at > DIRECTED_WORDS - 64) begin
        fail($sformatf("%s is missing or has no end mark", path));
        finish_run();
      end
      count = directed_memory[at][7:0];
      tag   = directed_memory[at][11:8];
      at++;
      for (int i = 0; i < VISIBLE; i++) begin
        fields[i] = directed_memory[at + i];
      end
      at += VISIBLE;
      cfg = config_from_fields(fields);
      directed_configs.push_back(cfg);
      directed_tags.push_back(tag);
      directed_counts.push_back(count);
      for (int p = 0; p < count; p++) begin
        pixel_word_t  words [SLOPES];
        result_pair_t result;
        logic [127:0] expected;
        for (int s = 0; s < SLOPES; s++) begin
          words[s] = directed_slope(at);
          directed_words.push_back(words[s]);
        end
        expected = {directed_memory[at + 3], directed_memory[at + 2], directed_memory[at + 1], directed_memory[at]};
        at += 4;
        result = solve_pixel(cfg, words[0], words[1], words[2], p, 4'(tag));
        if ({result[1], result[0]} !== expected) begin
          fail($sformatf("model differs from directed case tag %0d pixel %0d: %s / %s", tag, p,
                         describe(result[0]), describe(expected[63:0])));
        end
        file_expect[64 * tag + p] = expected;
        cases++;
      end
    end
    if (cases == 0) begin
      fail("no directed cases read");
      finish_run();
    end
    $display("directed: model checked against %0d cases of %s", cases, path);
  endtask

  task automatic run_directed();
    int next;
    load_directed();
    directed_mode = 1;
    start_up();
    next = 0;
    foreach (directed_configs[f]) begin
      commit_config(directed_configs[f]);
      for (int p = 0; p < PIXELS; p++) begin
        for (int s = 0; s < SLOPES; s++) begin
          pixel_word_t word;
          word = (p < directed_counts[f]) ? directed_words[next + 3 * p + s] : '0;
          push_word_pixel(s, word, p == 0, 4'(directed_tags[f]), random_range(0, 1));
        end
      end
      next += 3 * directed_counts[f];
      wait_quiet();
    end
    if (!seen_dr1 || !seen_integer_kb) begin
      fail("the DR-1 or the integer K_B case did not come out");
    end
    check_flags();
  endtask

  // ================================================================
  // Tie flag under back-pressure
  // ================================================================

  localparam int TIE_TAG    = 11;
  localparam int TIE_FRAMES = 4;

  int tie_words       = 0;
  int tie_words_held  = 0;
  bit egress_waited   = 0;

  // tie words transferred, and those that waited for TREADY
  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tdata[62] === 1'b1) begin
      tie_words++;
      tie_words_held += egress_waited ? 1 : 0;
    end
    egress_waited = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
  end

  function automatic void push_directed_frame(input int frame);
    int first;
    first = 0;
    for (int f = 0; f < frame; f++) begin
      first += 3 * directed_counts[f];
    end
    for (int p = 0; p < PIXELS; p++) begin
      for (int s = 0; s < SLOPES; s++) begin
        pixel_word_t word;
        word = (p < directed_counts[frame]) ? directed_words[first + 3 * p + s] : '0;
        push_word_pixel(s, word, p == 0, 4'(directed_tags[frame]), random_range(0, 1));
      end
    end
  endfunction

  // The directed tie frame, held to the file's words, goes out with TREADY
  // toggling. The egress then stops between the two words of the second
  // frame's pixel 0, a tie, until the queue and the banks are full.
  task automatic tie_backpressure();
    int frame;
    int ties;
    int frames_before;
    int words_before;
    int held_before;

    load_directed();
    frame = -1;
    foreach (directed_tags[f]) begin
      if (directed_tags[f] == TIE_TAG) begin
        frame = f;
      end
    end
    if (frame < 0) begin
      fail($sformatf("no frame of tag %0d among the directed cases", TIE_TAG));
      return;
    end
    ties = 0;
    for (int p = 0; p < PIXELS; p++) begin
      ties += file_expect[64 * TIE_TAG + p][62] ? 2 : 0;
    end

    directed_mode = 1;
    commit_config(directed_configs[frame]);
    frames_before = frames_checked;
    words_before  = tie_words;
    held_before   = tie_words_held;
    sink_mode     = SINK_TOGGLE;
    for (int f = 0; f < TIE_FRAMES; f++) begin
      push_directed_frame(frame);
    end
    while (frames_checked != frames_before + 1 || check_pixel != 0 || check_rank != 1) begin
      @(posedge clk_core);
    end
    sink_mode     = SINK_STOP;
    ingress_waits = 0;
    wait_core(5000);
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b1 || m_axis_tdata[62] !== 1'b1
        || m_axis_tdata[53:48] !== 6'd0) begin
      fail($sformatf("egress stopped: offered %b, TLAST %b, %s; expected rank 1 of tie pixel 0",
                     m_axis_tvalid, m_axis_tlast, describe(m_axis_tdata)));
    end
    if (ingress_waits < 1000) begin
      fail($sformatf("egress stopped on a tie: the ingress waited only %0d cycles", ingress_waits));
    end
    sink_mode = SINK_READY;
    wait_quiet();

    $display("ties under back-pressure: %0d frames, %0d tie words, %0d of them after a wait",
             frames_checked - frames_before, tie_words - words_before, tie_words_held - held_before);
    if (frames_checked - frames_before != TIE_FRAMES || tie_words - words_before != TIE_FRAMES * ties
        || tie_words_held == held_before) begin
      fail($sformatf("ties under back-pressure: expected %0d frames and %0d tie words, some after a wait",
                     TIE_FRAMES, TIE_FRAMES * ties));
    end
    directed_mode = 0;
  endtask

  // ================================================================
  // Runs
  // ================================================================

  function automatic config_t wide_config();
    config_t cfg;
    cfg = random_config();
    cfg.dist_window = 16'hFFFF;
    return cfg;
  endfunction

  // exact prediction f_A + f_B + K_0, score = distance
  function automatic config_t slot_config();
    config_t cfg;
    cfg             = '0;
    cfg.enable      = 1'b1;
    cfg.k_a         = 18'h10000;
    cfg.k_b         = 18'h10000;
    cfg.k_0         = 16'(random_word());
    cfg.dist_window = 16'd2;
    cfg.k_ra        = 18'h08000;
    cfg.k_rb        = 18'h04000;
    cfg.k_va        = 18'h08000;
    cfg.k_vb        = 18'h3C000;
    cfg.range_max   = 16'hFFFF;
    cfg.vel_min     = 16'h8000;
    cfg.vel_max     = 16'h7FFF;
    return cfg;
  endfunction

  // Every slope overflows in every pixel, with 11 to 14 peaks two a beat,
  // so each slot is loaded at least two beats before the pixel ends. One
  // pairing matches exactly, and in pixel p it uses slot (p / 3) mod 8 of
  // slope p mod 3, so a slot that picks up a later half loses the match.
  function automatic void push_slot_frame(input config_t cfg, input logic [3:0] tag);
    for (int p = 0; p < PIXELS; p++) begin
      logic [27:0] peaks [SLOPES][PEAKS + SPILL];
      int          count [SLOPES];
      int          slot  [SLOPES];

      for (int s = 0; s < SLOPES; s++) begin
        count[s] = random_range(PEAKS + 3, PEAKS + 6);
        slot[s]  = random_range(0, PEAKS - 1);
        for (int i = 0; i < PEAKS + SPILL; i++) begin
          peaks[s][i] = random_peak();
        end
      end
      slot[p % SLOPES] = (p / SLOPES) % PEAKS;
      peaks[2][slot[2]][15:0] = peaks[0][slot[0]][15:0] + peaks[1][slot[1]][15:0] + cfg.k_0;

      for (int s = 0; s < SLOPES; s++) begin
        pixel_word_t word;
        logic [27:0] spill [SPILL];
        word = '0;
        for (int k = 0; k < PEAKS; k++) begin
          word[28*k +: 28] = peaks[s][k];
          word[224 + k]    = 1'b1;
        end
        for (int i = 0; i < SPILL; i++) begin
          spill[i] = peaks[s][PEAKS + i];
        end
        push_overflow_pixel(s, word, spill, count[s] - PEAKS, p == 0, tag);
      end
    end
  endfunction

  // The third frame start finds its bank still being read, so it waits.
  task automatic run_back_to_back();
    start_up();
    commit_config(wide_config());
    for (int f = 0; f < 3; f++) begin
      push_frames(4'(f), 0, 8, 8);
    end
    wait_quiet();
    check_flags();
    if (ingress_waits < 500) begin
      fail($sformatf("back-to-back frames: beats waited only %0d cycles for a bank", ingress_waits));
    end
  endtask

  task automatic run_workload();
    real cycles_per_pixel;
    start_up();
    commit_config(random_config());
    for (int f = 0; f < 6; f++) begin
      push_frames(4'(f + 3), 1, 2, 8);
    end
    wait_quiet();
    check_flags();
    if (frame_start_cycles.size() < 6) begin
      fail("workload: fewer than 6 frames");
    end else begin
      cycles_per_pixel = real'(frame_start_cycles[5] - frame_start_cycles[1]) / (4.0 * PIXELS);
      $display("FIGURE cycles_per_pixel %0.2f", cycles_per_pixel);
    end
  endtask

  task automatic run_backpressure();
    start_up();
    commit_config(random_config());
    sink_mode = SINK_TOGGLE;
    push_frames(4'd0, 1, 0, 8);
    push_frames(4'd1, 1, 0, 8);
    wait_frames_started(2);
    wait_pixel(1, 10);

    // results back up into the queue, the loader and the ingress; the stop
    // falls between the two words of a pixel to leave an odd credit count
    while (check_rank != 1) begin
      @(posedge clk_core);
    end
    sink_mode = SINK_STOP;
    for (int f = 2; f < 5; f++) begin
      push_frames(4'(f), 0, 0, 8);
    end
    ingress_waits = 0;
    wait_core(10000);
    if (m_axis_tvalid !== 1'b1) begin
      fail("no result offered while the egress is stopped");
    end
    if (ingress_waits < 3 * 5000) begin
      fail($sformatf("the ingress took beats while the queue was full: %0d waiting cycles", ingress_waits));
    end
    sink_mode = SINK_READY;
    wait_quiet();
    check_flags();
    tie_backpressure();
  endtask

  task automatic run_commit();
    start_up();
    commit_config(random_config());
    for (int f = 0; f < 8; f++) begin
      push_frames(4'(f), 1, 0, 8);
    end

    // mid-frame, then a commit refused while busy
    wait_pixel(0, 20);
    write_config(random_config());
    commit();
    commit(0, 1);
    wait_commit_done();

    // backlog of back-to-back frames behind a slow egress
    sink_mode    = SINK_RANDOM;
    sink_percent = 30;
    wait_pixel(2, 5);
    write_config(random_config());
    commit();
    wait_commit_done();
    wait_pixel(3, 40);
    write_config(random_config());
    commit();
    wait_commit_done();

    // ENABLE = 0 stops the solver at a frame boundary
    sink_mode = SINK_READY;
    begin
      config_t cfg;
      int      started;
      cfg        = random_config();
      cfg.enable = 1'b0;
      write_config(cfg);
      commit();
      wait_commit_done();
      wait_core(1500);
      started = frames_started;
      wait_core(2500);
      if (frames_started != started || solved_tags.size() == 0) begin
        fail("frames are solved while ENABLE = 0");
      end
      check_core_enable(0);
      commit_config(random_config());
    end
    wait_quiet();
    check_flags();

    // a flagged fault, then CLEAR_FLAGS with a commit
    push_frame(0, 4'd8, PIXELS, 0, 0, 8, 1, -1, -1, 5);
    push_frame(1, 4'd8, PIXELS, 0, 0, 8, 1, -1, -1, -1);
    push_frame(2, 4'd8, PIXELS, 0, 0, 8, 1, -1, -1, -1);
    wait_quiet();
    check_flags();
    write_config(random_config());
    commit(1);
    wait_commit_done();
    check_flags();
    push_frames(4'd9, 1, 0, 8);
    wait_quiet();

    // Registers written while a held commit is open, then a refused commit
    // and an unmapped write: the core must load the committed set, and the
    // new values only with the next commit.
    begin
      config_t     committed;
      config_t     refused;
      logic [31:0] data;
      committed = random_config();
      write_config(committed);
      for (int f = 10; f < 13; f++) begin
        push_frames(4'(f), 1, 1, 8);
      end
      wait_pixel(frames_checked, 10);
      commit();
      refused             = committed;
      refused.k_a         = 18'(random_word());
      refused.k_0         = 16'(random_word());
      refused.dist_window = 16'(random_range(2048, 24000));
      refused.weight      = 8'(random_word());
      write_config(refused);
      commit(0, 1);
      apb_write(12'h05C, 32'hFFFF_FFFF, 4'hF, 1);
      apb_write(12'h018, 32'hFFFF_FFFF, 4'hF, 1);
      wait_commit_done();
      for (int i = 0; i < VISIBLE; i++) begin
        apb_read(visible_address(i), data);
      end
      wait_quiet();
      commit();
      wait_commit_done();
      push_frames(4'd13, 1, 1, 8);
      wait_quiet();
    end
    check_flags();

    // A COMMIT write, a register write and its read and a STATUS read in
    // turn, from a commit held by the frame's last pixels until BUSY falls,
    // so that accesses meet the load and the acknowledge. Each pass starts
    // one APB cycle later against the frame.
    for (int pass = 0; pass < 4; pass++) begin
      logic [31:0] data;
      logic [31:0] status;
      bit          refused;
      write_config(random_config());
      push_frames(4'(pass), 2, 1, 2);
      wait_pixel(frames_checked, 61);
      repeat (pass) @(negedge clk_apb);
      commit();
      do begin
        commit_probe(refused);
        if (!refused) begin
          break;
        end
        apb_write(ADDR_K_0, random_word());
        apb_read(ADDR_K_0, data);
        apb_read(ADDR_STATUS, status);
      end while (status[0]);
      wait_commit_done();
      if (refused) begin
        commit();
        wait_commit_done();
      end
      push_frames(4'(pass + 4), 2, 1, 2);
      wait_quiet();
    end
    check_flags();
  endtask

  // APB reset at every cycle of the handshake, then around a delayed load
  task automatic run_apb_reset_commit();
    config_t cfg;
    start_up();
    cfg      = random_config();
    cfg.k_b  = 18'h08000;
    commit_config(cfg);

    for (int offset = 0; offset < 10; offset++) begin
      cfg     = random_config();
      cfg.k_b = 18'h08000;
      write_config(cfg);
      commit();
      repeat (offset) @(negedge clk_apb);
      apb_reset_pulse();
      wait_pready();
      wait_commit_done();
      push_frames(4'(offset), 0, 1, 8);
      wait_quiet();
      // the next commit starts from a known set
      commit_config(configs[current_config]);
    end

    // core busy, so the load waits for the end of the frame
    for (int f = 0; f < 6; f++) begin
      push_frames(4'(10 + f), 0, 1, 8);
    end
    for (int step = 0; step < 5; step++) begin
      wait_pixel(frames_checked, 6);
      cfg     = random_config();
      cfg.k_b = 18'h08000;
      write_config(cfg);
      commit();
      apb_write(ADDR_K_B, 32'h0001_0000);
      wait_pixel(frames_checked, 58);
      repeat (3 * step) @(negedge clk_apb);
      apb_reset_pulse();
      wait_pready();
      wait_commit_done();
    end
    wait_quiet();
    check_flags();
  endtask

  task automatic run_resets();
    config_t     cfg;
    logic [31:0] status;
    start_up();
    commit_config(random_config());
    for (int f = 0; f < 5; f++) begin
      push_frames(4'(f), 1, 0, 8);
    end

    // core alone in mid-traffic
    wait_pixel(1, random_range(2, 60));
    wait_core(random_range(0, 15));
    core_reset();
    check_core_enable(0);
    commit_config(random_config());
    wait_quiet();
    check_flags();

    // APB alone in mid-traffic; the core keeps its set
    for (int f = 5; f < 8; f++) begin
      push_frames(4'(f), 1, 0, 8);
    end
    wait_pixel(frames_checked, random_range(2, 60));
    apb_reset_pulse();
    wait_pready();
    begin
      logic [31:0] data;
      apb_read(ADDR_ID, data);
      apb_read(ADDR_K_A, data);
      apb_read(ADDR_CTRL, data);
    end
    check_core_enable(1);
    wait_quiet();
    check_flags();

    // both together, released in turn
    for (int f = 8; f < 11; f++) begin
      push_frames(4'(f), 1, 0, 8);
    end
    wait_pixel(frames_checked, random_range(2, 60));
    @(negedge clk_apb);
    rst_core_n  = 1'b0;
    rst_apb_n   = 1'b0;
    commit_open = 0;
    for (int i = 0; i < VISIBLE; i++) begin
      visible[i] = '0;
    end
    repeat (8) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_pready();
    check_core_enable(0);
    commit_config(random_config());
    wait_quiet();
    check_flags();

    // every functional enable low: solver off, banks full, egress stopped
    cfg        = random_config();
    cfg.enable = 1'b0;
    commit_config(cfg);
    sink_mode = SINK_STOP;
    for (int f = 11; f < 15; f++) begin
      push_frames(4'(f), 0, 0, 8);
    end
    wait_core(3000);
    core_reset();
    sink_mode = SINK_READY;
    check_core_enable(0);
    commit_config(random_config());
    wait_quiet();
    check_flags();

    // A commit held by a backlog and still open when the core leaves reset
    // is acknowledged without a load, so the core keeps reset values.
    sink_mode = SINK_STOP;
    for (int f = 15; f < 18; f++) begin
      push_frames(4'(f), 0, 0, 8);
    end
    wait_core(3000);
    cfg        = random_config();
    cfg.enable = 1'b1;
    write_config(cfg);
    commit();
    wait_core(200);
    core_reset();
    sink_mode = SINK_READY;
    wait_commit_free(status);
    check_core_enable(0);
    commit_config(random_config());
    wait_quiet();
    check_flags();

    // reset synchronizers bypassed in test mode
    test_mode = 1'b1;
    push_frames(4'd3, 1, 0, 8);
    wait_pixel(frames_checked, 10);
    core_reset();
    apb_reset_pulse();
    wait_pready();
    test_mode = 1'b0;
    commit_config(random_config());
    push_frames(4'd4, 1, 0, 8);
    wait_quiet();
    check_flags();

    $display("resets: minimum lengths at core cycle %0d", core_cycle);
    minimum_resets();
    for (int kind = 0; kind < 3; kind++) begin
      $display("resets: commit handshake, kind %0d, at core cycle %0d", kind, core_cycle);
      handshake_sweep(kind, 48);
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("resets: flag crossings, kind %0d, at core cycle %0d", kind, core_cycle);
      flag_sweep(kind, 18);
    end
  endtask

  // ================================================================
  // Reset cases
  // ================================================================

  // At the core pin's fall, slopes B and C are reset with the core and
  // offer the start of a new frame in the first cycle of TREADY = 1. Slope
  // A keeps the beat that it offers across the reset, or waits like B and C
  // when it offers none, and its new frame follows what it had queued. The
  // first egress word after the reset is watched too.
  task automatic watch_core_reset(input logic [3:0] tag);
    wait (rst_core_n === 1'b0);
    for (int s = 0; s < SLOPES; s++) begin
      ready_watch[s] = 1;
      if (s > 0) begin
        flush_source(s);
      end
      if (!source_valid[s]) begin
        source_await[s] = 2;
      end
      push_frame(s, tag, PIXELS, 1, 0, 8, 1, -1, -1, -1);
    end
    egress_watch = 1;
  endtask

  // first beats taken at once, then the first word after the reset
  task automatic check_first_access(input string what);
    for (int s = 0; s < SLOPES; s++) begin
      if (ready_watch[s] || !ready_offered[s]) begin
        fail($sformatf("%s: slope %0d offered no beat in the first cycle of TREADY = 1", what, s));
      end
    end
    if (egress_watch || !egress_first_ok) begin
      fail($sformatf("%s: the first egress word was not taken in its first valid cycle", what));
    end
  endtask

  // first access after an APB reset, a read checked against the model
  task automatic first_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_at_ready = 1;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("first read of %h after the APB reset gives %h, expected %h", address, data, expected));
    end
  endtask

  // a frame on every slope, its start in the first beat after a core reset
  task automatic frames_after_reset(input logic [3:0] tag, input int count);
    for (int f = 0; f < count; f++) begin
      push_frames(4'(tag + f), 1, 0, 8);
    end
  endtask

  // Each reset at its minimum length in mid-traffic, alone and both together
  // in every order, each followed by an access in the first cycle after it
  task automatic minimum_resets();
    logic [31:0] status;
    logic [3:0]  tag;
    tag = 4'd5;

    // core alone: beats in the first TREADY cycle, then the first word
    commit_config(random_config());
    frames_after_reset(tag, 2);
    wait_pixel(frames_checked, random_range(4, 50));
    fork
      watch_core_reset(4'(tag + 2));
      core_reset(8);
    join
    check_core_enable(0);
    commit_config(random_config());
    wait_quiet();
    check_first_access("core reset");
    check_flags();
    tag = 4'(tag + 3);

    // APB alone: a read, then a commit write, each as the first access
    frames_after_reset(tag, 2);
    wait_pixel(frames_checked, random_range(4, 30));
    apb_reset_pulse(8);
    first_read(ADDR_FLAGS, flag_word());
    apb_read(ADDR_K_A, status);
    apb_read(ADDR_ID, status);
    write_config(random_config());
    commit();
    apb_reset_pulse(8);
    apb_at_ready = 1;
    commit();
    wait_commit_free(status);
    if (status[1] !== 1'b0) begin
      fail("the first access after the APB reset committed the reset values, but CORE_ENABLE is 1");
    end
    commit_config(random_config());
    wait_quiet();
    check_flags();
    tag = 4'(tag + 2);

    // both together, in each order of fall and release
    for (int order = 0; order < 4; order++) begin
      frames_after_reset(tag, 2);
      wait_pixel(frames_checked, random_range(4, 50));
      @(negedge clk_apb);
      fork
        watch_core_reset(4'(tag + 2));
        reset_pair(order);
      join
      if (order == 3) begin
        wait_core(8);
      end else begin
        first_read(ADDR_STATUS, 32'd0);
      end
      check_core_enable(0);
      commit_config(random_config());
      wait_quiet();
      check_first_access($sformatf("both resets in order %0d", order));
      check_flags();
      tag = 4'(tag + 3);
    end
  endtask

  // A reset at each core cycle of an idle commit handshake, from the COMMIT
  // write's access edge until well after BUSY has fallen. kind 0: core
  // alone; 1: both, the core pin rising first; 2: both, the APB pin rising
  // first. Core alone leaves reset values or the whole committed set, and
  // a frame checks the set; both leave reset values.
  task automatic handshake_sweep(input int kind, input int offsets);
    string loaded;
    loaded = "";
    for (int offset = 0; offset < offsets; offset++) begin
      config_t     cfg;
      logic [31:0] status;
      cfg        = config_from_fields(visible);
      cfg.enable = 1'b1;
      cfg.k_0    = 16'(random_word());
      cfg.weight = 8'(random_word());
      write_config(cfg);
      fork
        commit();
        begin
          @(commit_edge);
          repeat (offset) @(negedge clk_core);
          if (kind == 0) begin
            core_reset_step(8);
          end else begin
            @(negedge clk_core);
            reset_pair_step(0, (kind == 1) ? 8 : 56, 8);
          end
        end
      join

      // CORE_ENABLE crosses in up to 3 APB cycles after the core's reset
      wait_pready();
      repeat (4) @(posedge clk_apb);
      wait_commit_free(status);
      if (kind > 0 && status[1] !== 1'b0) begin
        loaded = $sformatf("%s %0d", loaded, offset);
        commit_config(random_config());
      end else if (status[1] === 1'b1) begin
        push_frames(4'(offset), 2, 1, 2);
        wait_quiet();
      end
      compact_configs();
    end
    if (loaded != "") begin
      fail($sformatf("both resets, %s pin rising first: the core loaded the transfer set (CORE_ENABLE 1) at cycles%s",
                     (kind == 1) ? "core" : "APB", loaded));
    end
    commit_config(random_config());
  endtask

  // A reset at each core cycle of a sticky flag's crossing, counted from the
  // beat that raises it. group 0: DROPPED and MISPLACED_TUSER on every
  // slope; 1: PEAK_OVERFLOW and SHORT_FRAME; 2: TAG_MISMATCH. kind 0: core
  // alone; 1: APB alone, with FLAGS as the first access after it; 2: both.
  task automatic flag_sweep(input int kind, input int offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      for (int group = 0; group < 3; group++) begin
        core_reset(8);
        wait_core(8);
        for (int s = 0; s < SLOPES; s++) begin
          case (group)
            0: push_frame(s, 4'd0, 1, 0, 3, 3, 0, -1, 0, -1);
            1: begin
              push_frame(s, 4'd1, 1, 0, 1, 1, 1, -1, -1, 0);
              push_frame(s, 4'd2, 1, 0, 1, 1, 1, -1, -1, -1);
            end
            default: push_frame(s, (s == 0) ? 4'd3 : 4'd4, PIXELS, 2, 0, 1, 1, -1, -1, -1);
          endcase
        end
        while (!sources_idle()) begin
          @(posedge clk_core);
        end
        while (core_cycle < last_accept + offset) begin
          @(posedge clk_core);
        end
        if (flag_word() !== ((group == 0) ? 32'h0999 : (group == 1) ? 32'h0666 : 32'h1000)) begin
          fail($sformatf("flag sweep group %0d raised FLAGS %h in the model", group, flag_word()));
        end
        case (kind)
          0:       core_reset(8);
          1:       apb_reset_pulse(8);
          default: reset_pair(0);
        endcase
        if (kind == 1) begin
          first_read(ADDR_FLAGS, flag_word());
        end else begin
          wait_pready();
        end
        check_flags();
      end
    end
  endtask

  // ================================================================
  // Reset edges
  // ================================================================

  localparam int  EDGE_TRIALS   = 8;
  localparam real APB_PERIOD_NS = 5.0;

  // a time after a rising edge within the trial's eighth of the period,
  // on the 1 ps grid and never on an edge
  function automatic real edge_phase(input int trial, input real period);
    real phase;
    phase = period * (real'(trial % EDGE_TRIALS) + real'(random_range(1, 999)) / 1000.0) / real'(EDGE_TRIALS);
    phase = $floor(phase * 1000.0 + 0.5) / 1000.0;
    if (phase < 0.001) begin
      phase = 0.001;
    end
    if (phase > period - 0.001) begin
      phase = period - 0.001;
    end
    return phase;
  endfunction

  // A core reset while one frame is solved and the next is taken in, with
  // every slope offering a beat in every cycle while the pin is low. The
  // pin falls phase_ns after an edge at which all three slopes hand over a
  // beat. The offers are withdrawn one cycle before the pin rises, because
  // an offer still up at the rise would have to stay until its transfer.
  task automatic core_edge_trial(input real phase_ns, input int cycles, input logic [3:0] tag);
    int     offers;
    longint deadline;

    frames_after_reset(tag, 1);
    deadline = core_cycle + 4000;
    while (solved_tags.size() == 0) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("reset edge: frame tag %0d is not granted", tag));
        finish_run();
      end
    end
    frames_after_reset(4'(tag + 1), 1);
    wait_core(random_range(20, 120));
    deadline = core_cycle + 1000;
    do begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail("reset edge: the three slopes never hand over beats in one cycle");
        finish_run();
      end
    end while (!(source_valid[0] && source_ready[0] === 1'b1 && source_valid[1] && source_ready[1] === 1'b1
                 && source_valid[2] && source_ready[2] === 1'b1));

    // fall between two edges, offers in every cycle
    offers = edge_core_offers;
    #(phase_ns);
    $display("reset edge: rst_core_n falls %0.3f ns after an edge, core cycle %0d, held %0d cycles",
             phase_ns, core_cycle, cycles);
    rst_core_n = 1'b0;
    for (int s = 0; s < SLOPES; s++) begin
      beat_head[s]  = 0;
      beat_count[s] = 0;
    end
    source_flood = 1;
    #(cycles * period_ns);

    // offers withdrawn, then the rise
    @(negedge clk_core);
    source_flood = 0;
    for (int s = 0; s < SLOPES; s++) begin
      flush_source(s);
      source_await[s] = 2;
      ready_watch[s]  = 1;
    end
    @(negedge clk_core);
    rst_core_n   = 1'b1;
    egress_watch = 1;
    if (edge_core_offers == offers) begin
      fail("reset edge: a slope offered no beat at the third core edge");
    end

    // a new frame in the first cycle of TREADY = 1, solved once committed
    frames_after_reset(4'(tag + 2), 1);
    check_core_enable(0);
    commit_config(random_config());
    wait_quiet();
    check_first_access($sformatf("core reset %0.3f ns after an edge", phase_ns));
    check_flags();
  endtask

  // An APB reset in mid-traffic with an access in flight at each of the
  // first three clk_apb edges after the fall. A register write has its
  // setup phase at the edge before the fall, and an access of the given
  // kind follows back to back (0: COMMIT write, 1: register write, 2:
  // STATUS read), so its access phase meets the third edge. That access is
  // held open across the reset, and must then end with PSLVERR = 1 and no
  // effect.
  task automatic apb_edge_trial(input real phase_ns, input int kind, input int cycles, input logic [3:0] tag);
    int          accesses;
    bit          held;
    logic [31:0] data;
    logic [31:0] status;

    frames_after_reset(tag, 2);
    wait_pixel(frames_checked, random_range(4, 30));
    write_config(random_config());
    accesses = edge_apb_accesses;

    // first setup phase
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = ADDR_K_0;
    apb_pwdata  = random_word();
    apb_pstrb   = 4'hF;
    fork
      begin
        @(posedge clk_apb);
        #(phase_ns);
        $display("reset edge: rst_apb_n falls %0.3f ns after an edge, core cycle %0d, kind %0d, held %0d cycles",
                 phase_ns, core_cycle, kind, cycles);
        rst_apb_n = 1'b0;
        apb_reset_model();
        #(cycles * APB_PERIOD_NS);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
      begin
        for (int a = 0; a < 2; a++) begin
          if (a == 1) begin
            @(negedge clk_apb);
            apb_penable = 1'b0;
            apb_pwrite  = kind != 2;
            apb_paddr   = (kind == 0) ? ADDR_COMMIT : (kind == 1) ? ADDR_K_A : ADDR_STATUS;
            apb_pwdata  = (kind == 0) ? 32'h1 : random_word();
            apb_pstrb   = (kind == 2) ? 4'h0 : 4'hF;
          end
          @(negedge clk_apb);
          apb_penable = 1'b1;
          held        = 0;
          do begin
            @(posedge clk_apb);
            if (apb_pready !== 1'b1) begin
              held = 1;
            end
          end while (apb_pready !== 1'b1);
          if (held && !rst_apb_n) begin
            fail("reset edge: the access held by the APB reset ended before the pin rose");
          end
          if (held && apb_pslverr !== 1'b1) begin
            fail($sformatf("reset edge: the access to %h held across the APB reset ended with pslverr %b",
                           apb_paddr, apb_pslverr));
          end
          if (a == 1 && !held) begin
            fail("reset edge: the access at the third clk_apb edge was not held by the APB reset");
          end
        end
        @(negedge clk_apb);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join
    if (edge_apb_accesses == accesses) begin
      fail("reset edge: no APB access phase at the third clk_apb edge");
    end

    // The held access had no effect: a COMMIT loaded nothing, so the core
    // keeps its set, and a register write left the reset value.
    check_core_enable(1);
    apb_read(ADDR_K_A, data);
    if (data !== 32'd0) begin
      fail($sformatf("reset edge: K_A reads %h after the APB reset and a held access, expected 0", data));
    end
    if (kind == 0) begin
      commit();
      wait_commit_free(status);
      if (status[1] !== 1'b0) begin
        fail("a COMMIT after the APB reset committed the reset values, but CORE_ENABLE is 1");
      end
    end
    commit_config(random_config());
    wait_quiet();
    check_flags();
  endtask

  // core and APB trials in turn, each pin falling in another eighth of its
  // clock's period
  task automatic reset_edge_trials();
    logic [3:0] tag;
    sink_mode = SINK_READY;
    for (int s = 0; s < SLOPES; s++) begin
      source_rate[s] = 100;
    end
    commit_config(random_config());
    edge_watch = 1;
    tag        = 4'd0;
    for (int trial = 0; trial < EDGE_TRIALS; trial++) begin
      core_edge_trial(edge_phase(trial, period_ns), random_range(8, 10), tag);
      apb_edge_trial(edge_phase(trial, APB_PERIOD_NS), (trial % 2 == 0) ? 0 : (trial % 4 == 1) ? 1 : 2,
                     random_range(8, 10), 4'(tag + 3));
      tag = 4'(tag + 5);
    end
    edge_watch = 0;
  endtask

  task automatic run_reset_edge();
    start_up();
    reset_edge_trials();
  endtask

  // A random start is the simulator's: every flop of the block and every
  // memory word start from their own draws. The first resets come at their
  // minimum lengths, with the pins low from time 0 as the seed's order puts
  // them. 0: core alone, then APB; 1: APB alone, then core; 2: both, the
  // core pin rising first; 3: both, the APB pin rising first. Only in order
  // 0 may the core load the drawn transfer set, since the request that it
  // finds after its reset is still the drawn one.
  //
  // Order 4 is chosen only by +start_order=4. Both pins are high from time
  // 0, the core pin alone falls at about 3 ns, and the APB pin falls only
  // 200 to 1000 core cycles after the core's release, long after its
  // 31-cycle wait, with no APB access before it. The core must still hold
  // ENABLE = 0 and solve no frame until the first commit.
  int start_order = 2;

  task automatic run_random_start();
    logic [31:0] data;
    logic [31:0] status;
    $display("random start: first resets in order %0d", start_order);
    configs.delete();
    configs.push_back('0);
    reset_framing();
    fork
      if (start_order != 1 && start_order != 4) begin
        wait (core_low_edges == ((start_order == 3) ? 56 : 8));
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      if (start_order != 0 && start_order != 4) begin
        wait (apb_low_edges == 8);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
    join
    case (start_order)
      0: begin
        wait_core(20);
        apb_reset_pulse(8);
      end
      1: begin
        wait_core(20);
        core_reset(8);
      end
      4: begin
        #2.0;
        core_reset(8);
        egress_offered = 0;
        egress_quiet   = 1;
        wait_core(random_range(200, 1000));
        apb_reset_pulse(8);
      end
      default: begin
      end
    endcase

    // registers and status as reset, the first read in the first cycle
    if (start_order == 0 || start_order == 2 || start_order == 4) begin
      first_read(ADDR_ID, ID_VALUE);
    end
    wait_pready();
    for (int a = 0; a < 12'h058; a += 4) begin
      apb_read(12'(a), data);
    end
    repeat (4) @(posedge clk_apb);
    wait_commit_free(status);
    if (start_order != 0 && status[1] !== 1'b0) begin
      fail($sformatf("CORE_ENABLE is 1 after the first resets of a random start in order %0d", start_order));
    end
    check_flags();

    // frames without a commit stay in their banks
    if (start_order == 4) begin
      longint deadline;
      push_frames(4'd0, 2, 0, 2);
      deadline = core_cycle + 4000;
      while (!sources_idle() && core_cycle < deadline) begin
        @(posedge clk_core);
      end
      wait_core(2000);
      egress_quiet = 0;
      if (!sources_idle()) begin
        fail("random start in order 4: the slopes did not take a frame each before the first commit");
      end
      commit_config(random_config());
      wait_quiet();
      check_flags();
    end

    // a frame cut by a core reset, then an APB reset
    commit_config(random_config());
    push_frames(4'd1, 1, 0, 8);
    wait_pixel(frames_checked, 30);
    core_reset();
    apb_reset_pulse();
    wait_pready();
    commit_config(random_config());
    push_frames(4'd2, 1, 0, 8);
    wait_quiet();
    check_flags();
  endtask

  task automatic run_framing();
    logic [3:0] first_tag;
    int         earlier;
    start_up();
    commit_config(random_config());

    // missing, misplaced, early and spurious frame starts, overflow, extra pixels
    push_frame(0, 4'd0, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(1, 4'd0, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(2, 4'd0, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(0, 4'd1, 64, 0, 0, 8, 0, -1, -1, -1);
    push_frame(1, 4'd1, 64, 0, 0, 8, 1, -1, 5, -1);
    push_frame(2, 4'd1, 64, 0, 0, 8, 1, -1, -1, 9);
    push_frame(0, 4'd2, 64, 0, 0, 8, 1, -1, -1, 3);
    push_frame(1, 4'd2, 64, 0, 0, 8, 1, -1, -1, 4);
    push_frame(2, 4'd2, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(0, 4'd3, 64, 0, 0, 8, 1, -1, 7, -1);
    push_frame(1, 4'd3, 64, 0, 0, 8, 1, 20, -1, -1);
    push_frame(2, 4'd3, 40, 0, 0, 8, 1, -1, -1, -1);
    push_frame(0, 4'd4, 66, 0, 0, 8, 1, -1, -1, -1);
    push_frame(1, 4'd4, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(2, 4'd4, 64, 0, 0, 8, 1, -1, 2, -1);
    wait_quiet();
    check_flags();

    // tags eight apart, then a missing start on B and on C, an early one on A
    push_frame(0, 4'd5, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frame(1, 4'd13, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frame(2, 4'd5, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frame(0, 4'd6, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frame(1, 4'd6, 64, 0, 0, 4, 0, -1, -1, -1);
    push_frame(2, 4'd6, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frames(4'd7, 1, 0, 8);
    push_frame(0, 4'd8, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frame(1, 4'd8, 64, 0, 0, 4, 1, -1, -1, -1);
    push_frame(2, 4'd8, 64, 0, 0, 4, 0, -1, -1, -1);
    push_frame(0, 4'd9, 50, 0, 0, 8, 1, -1, -1, -1);
    push_frame(1, 4'd9, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(2, 4'd9, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frames(4'd10, 1, 0, 8);
    wait_quiet();
    check_flags();
    if (discarded_frames == 0 || checked_tags.size() == 0 || checked_tags[checked_tags.size() - 1] != 4'd10) begin
      fail("framing faults did not realign on the last frame");
    end
    write_config(random_config());
    commit(1);
    wait_commit_done();
    check_flags();

    // core reset with A in frame 12 and B, C still in frame 11
    push_frame(0, 4'd11, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(0, 4'd12, 20, 0, 0, 8, 1, -1, -1, -1);
    push_frame(1, 4'd11, 60, 0, 0, 8, 1, -1, -1, -1);
    push_frame(2, 4'd11, 60, 0, 0, 8, 1, -1, -1, -1);
    wait_quiet();
    source_hold[1] = 1;
    source_hold[2] = 1;
    push_frame(1, 4'd11, 4, 0, 1, 8, 0, -1, -1, -1);
    push_frame(2, 4'd11, 4, 0, 1, 8, 0, -1, -1, -1);
    push_frame(0, 4'd12, 44, 0, 0, 8, 0, -1, -1, -1);
    wait_core(20);
    core_reset();
    source_hold[1] = 0;
    source_hold[2] = 0;
    push_frame(1, 4'd12, 64, 0, 0, 8, 1, -1, -1, -1);
    push_frame(2, 4'd12, 64, 0, 0, 8, 1, -1, -1, -1);
    for (int f = 13; f < 15; f++) begin
      push_frames(4'(f), 1, 0, 8);
    end
    check_core_enable(0);
    earlier = checked_tags.size();
    commit_config(random_config());
    wait_quiet();
    check_flags();
    first_tag = (checked_tags.size() > earlier) ? checked_tags[earlier] : 4'd0;
    if (checked_tags.size() != earlier + 2 || first_tag != 4'd13) begin
      fail($sformatf("after the core reset %0d frames came out, the first with tag %0d; expected 13 and 14",
                     checked_tags.size() - earlier, first_tag));
    end
    if (!tag_mismatch) begin
      fail("TAG_MISMATCH is not due after the realignment");
    end

    // packing slots held over the later beats of overflowing pixels
    begin
      config_t cfg;
      cfg = slot_config();
      commit_config(cfg);
      push_slot_frame(cfg, 4'd15);
      wait_quiet();
      check_flags();
    end
  endtask

  task automatic run_one_beat();
    start_up();
    commit_config(random_config());
    watch_tready = 1;
    for (int f = 0; f < 2; f++) begin
      for (int s = 0; s < SLOPES; s++) begin
        push_frame(s, 4'(f + 1), PIXELS, 2, 0, 2, 1, -1, -1, -1);
      end
    end
    wait_quiet();
    check_flags();
    for (int s = 0; s < SLOPES; s++) begin
      longint span;
      span = accept_cycles[s][2 * PIXELS - 1] - accept_cycles[s][0];
      $display("slope %0d took %0d one-beat pixels in %0d cycles", s, 2 * PIXELS, span + 1);
      if (span > 2 * PIXELS + 3) begin
        fail($sformatf("slope %0d did not take one-beat pixels at full rate", s));
      end
    end
  endtask

  task automatic run_random();
    start_up();
    for (int phase = 0; phase < 3; phase++) begin
      commit_config(random_config());
      for (int s = 0; s < SLOPES; s++) begin
        source_rate[s] = random_range(40, 100);
      end
      sink_mode    = random_range(0, 2);
      sink_percent = random_range(30, 90);
      for (int f = 0; f < 2; f++) begin
        push_frames(4'(2 * phase + f), random_range(0, 2), 0, random_range(2, 8));
      end
      wait_quiet();
    end
    check_flags();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    start_up();

    // reset values over the whole map and a little past it
    for (int a = 0; a < 12'h060; a += 4) begin
      apb_read(12'(a), data);
    end
    apb_read(12'hFFC, data);
    apb_read(12'h7F0, data);
    apb_read(ADDR_FLAGS, data);
    if (data !== 32'd0) begin
      fail("FLAGS not 0 after reset");
    end
    apb_read(ADDR_STATUS, data);
    if (data !== 32'd0) begin
      fail("STATUS not 0 after reset");
    end

    // every bit of every visible register, ones then a pattern
    for (int i = 0; i < VISIBLE; i++) begin
      apb_write(visible_address(i), 32'hFFFF_FFFF);
      apb_read(visible_address(i), data);
      apb_write(visible_address(i), 32'hA5C3_5A3C);
      apb_read(visible_address(i), data);
    end

    // byte strobes and ignored address bits
    for (int i = 1; i < VISIBLE; i++) begin
      for (int b = 0; b < 4; b++) begin
        apb_write(visible_address(i) | 12'(b), random_word(), 4'(1 << b));
      end
      apb_read(visible_address(i) | 12'(random_range(0, 3)), data);
    end

    // read-only and unmapped writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_FLAGS, 32'hFFFF_FFFF);
    apb_write(12'h014, 32'hFFFF_FFFF, 4'hF, 1);
    apb_write(12'h01C, 32'hFFFF_FFFF, 4'hF, 1);
    apb_write(12'h054, 32'hFFFF_FFFF, 4'hF, 1);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1);
    apb_read(ADDR_ID, data);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_FLAGS, data);
    for (int i = 0; i < VISIBLE; i++) begin
      apb_read(visible_address(i), data);
    end

    // visible registers take effect only through a commit
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_COMMIT, 32'h0);
    apb_write(ADDR_COMMIT, 32'h2);
    check_core_enable(0);
    apb_read(ADDR_STATUS, status);
    if (status[0]) begin
      fail("BUSY without a commit");
    end

    // commit, refused while busy
    write_config(random_config());
    commit();
    apb_read(ADDR_STATUS, status);
    if (!status[0]) begin
      fail("BUSY not set after a commit");
    end
    commit(0, 1);
    wait_commit_done();
    apb_read(ADDR_COMMIT, data);

    // uncommitted writes do not reach a running frame
    write_config(random_config());
    push_frames(4'd6, 1, 0, 8);
    wait_quiet();
    check_flags();
    apb_write(ADDR_CTRL, 32'h0);
    commit();
    wait_commit_done();
    check_core_enable(0);
  endtask


  // ================================================================
  // Run selection and watchdog
  // ================================================================

  initial begin
    int unsigned seed;
    string       tests [$];
    int          first;

    $timeformat(-9, 3, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end

    // a comma-separated list runs its tests in turn
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    // the random start picks which pins are low from time 0
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    if (test_name == "random_start" || test_name == "xcheck") begin
      start_order = random_range(0, 3);
      void'($value$plusargs("start_order=%d", start_order));
      rst_core_n  = start_order == 1 || start_order == 4;
      rst_apb_n   = start_order == 0 || start_order == 4;
    end
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    #1;

    foreach (tests[t]) begin
      if (tests.size() > 1 && (tests[t] == "random_start" || tests[t] == "xcheck")) begin
        fail($sformatf("test %s sets the pins from time 0 and runs only alone", tests[t]));
        break;
      end
      case (tests[t])
        "directed":         run_directed();
        "back_to_back":     run_back_to_back();
        "workload":         run_workload();
        "backpressure":     run_backpressure();
        "commit":           run_commit();
        "apb_reset_commit": run_apb_reset_commit();
        "resets":           run_resets();
        "framing":          run_framing();
        "one_beat":         run_one_beat();
        "random":           run_random();
        "registers":        run_registers();
        "random_start":     run_random_start();
        "xcheck":           run_random_start();
        "reset_edge":       run_reset_edge();
        default:            fail($sformatf("unknown test %s", tests[t]));
      endcase
    end
    finish_run();
  end

  // a hung run fails here
  initial begin
    longint limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    finish_run();
  end

endmodule
