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
    
    return $sformatf("range %0d velocity %0d score %0d channel %0d rank %0d valid %0d tag %0d u %b",
                     word[15:0], $signed(word[31:16]), word[47:32], word[53:48], word[54],
                     word[55], word[59:56], word[61:60]);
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
  int     accepted_beats [SLOPES];
  bit     source_pending [SLOPES];
  beat_t  source_held    [SLOPES];
  longint accept_cycles  [SLOPES][2 * PIXELS];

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
      if (!source_valid[s] && !source_hold[s] && beat_count[s] > 0 && chance(source_rate[s])) begin
        {source_user[s], source_last[s], source_keep[s], source_data[s]} = beat_store[s][beat_head[s]];
        beat_head[s]  = (beat_head[s] + 1) % BEAT_DEPTH;
        beat_count[s]--;
        source_valid[s] = 1'b1;
      end
    end
  end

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
  // Core port monitor
  // ================================================================

  int    core_low_edges    = 0;
  bit    core_reset_seen   = 0;
  bit    egress_pending    = 0;
  logic [64:0] egress_held = '0;
  bit    watch_tready      = 0;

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
      core_reset_seen = 1;
    end

    // no unknown control output once reset has acted
    if (core_reset_seen) begin
      if ($isunknown({source_ready[0], source_ready[1], source_ready[2], m_axis_tvalid, m_axis_tlast})) begin
        fail($sformatf("unknown value on a core control output: tready %b%b%b, tvalid %b, tlast %b",
                       source_ready[0], source_ready[1], source_ready[2], m_axis_tvalid, m_axis_tlast));
      end
    end

    // ingress transfers
    for (int s = 0; s < SLOPES; s++) begin
      beat_t beat;
      beat = make_beat(source_user[s], source_last[s], source_keep[s], source_data[s]);
      if (source_pending[s] && (!source_valid[s] || beat !== source_held[s])) begin
        fail($sformatf("slope %0d source changed a beat before its transfer", s));
      end
      source_pending[s] = source_valid[s] && !source_ready[s];
      source_held[s]    = beat;
      if (core_reset_seen && source_valid[s] && source_ready[s] === 1'b1) begin
        source_taken[s] = 1;
        if (rst_core_n) begin
          ingress_beat(s, source_data[s], source_keep[s], source_user[s], source_last[s]);
          accepted_beats[s]++;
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
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        check_word(m_axis_tdata, m_axis_tlast);
      end
      egress_pending = rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      egress_held    = {m_axis_tlast, m_axis_tdata};
    end else begin
      egress_pending = 0;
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
    if (!rst_apb_n && apb_low_edges >= 4) begin
      apb_reset_seen = 1;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
        fail($sformatf("APB outputs in reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end
    end
    if (apb_reset_seen && rst_apb_n && apb_high_edges >= 5 && apb_pready !== 1'b1) begin
      fail("apb_pready is not 1 out of reset");
    end
    if (apb_reset_seen && $isunknown({apb_pready, apb_pslverr})) begin
      fail($sformatf("unknown value on an APB control output: pready %b, pslverr %b", apb_pready, apb_pslverr));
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

  task automatic apb_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            input  logic [3:0]  strobe,
                            output logic [31:0] read_data,
                            output logic        error);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random_word();
    apb_pstrb   = write ? strobe : 4'h0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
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

  task automatic commit_step(input bit clear = 0, input bit expect_busy = 0);
    write_step(ADDR_COMMIT, {30'd0, clear, 1'b1}, 4'hF, expect_busy);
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
  endtask

  // BUSY falls once the core has loaded and dropped its acknowledge
  task automatic commit_done_step(input int limit = 6000);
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
    if (commit_open) begin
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

  task automatic apb_reset_step(input int cycles = 8);
    @(negedge clk_apb);
    rst_apb_n   = 1'b0;
    commit_open = 0;
    for (int i = 0; i < VISIBLE; i++) begin
      visible[i] = '0;
    end
    repeat (cycles) @(negedge clk_apb);
    rst_apb_n = 1'b1;
  endtask

  task automatic start_up_step();
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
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
        OP_COMMIT_DONE:   commit_done_step(op_limit);
        OP_COMMIT_CONFIG: commit_config_step(op_config, op_flag);
        OP_CORE_ENABLE:   core_enable_step(op_flag);
        OP_CORE_RESET:    core_reset_step(op_first);
        OP_APB_RESET:     apb_reset_step(op_first);
        OP_START_UP:      start_up_step();
        OP_FRAMES:        frames_started_step(op_first, op_limit);
        OP_PIXEL:         pixel_step(op_first, op_second, op_limit);
        OP_QUIET:         quiet_step(op_limit);
        OP_FLAGS:         flags_step();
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
    operate(OP_COMMIT_DONE);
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

  task automatic run_back_to_back();
    start_up();
    commit_config(wide_config());
    for (int f = 0; f < 3; f++) begin
      push_frames(4'(f), 0, 8, 8);
    end
    wait_quiet();
    check_flags();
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
    wait_core(10000);
    if (m_axis_tvalid !== 1'b1) begin
      fail("no result offered while the egress is stopped");
    end
    sink_mode = SINK_READY;
    wait_quiet();
    check_flags();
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
    config_t cfg;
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

    // a commit held by a backlog is loaded after a core reset
    sink_mode = SINK_STOP;
    for (int f = 15; f < 18; f++) begin
      push_frames(4'(f), 0, 0, 8);
    end
    wait_core(3000);
    write_config(random_config());
    commit();
    wait_core(200);
    core_reset();
    sink_mode = SINK_READY;
    wait_commit_done();
    check_core_enable(configs[configs.size() - 1].enable);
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

  task automatic run_xcheck();
    start_up();
    commit_config(random_config());
    push_frames(4'd1, 1, 0, 8);
    wait_pixel(0, 30);
    core_reset();
    apb_reset_pulse();
    wait_pready();
    commit_config(random_config());
    push_frames(4'd2, 1, 0, 8);
    wait_quiet();
    check_flags();
  endtask

  // ================================================================
  // Run selection and watchdog
  // ================================================================

  initial begin
    int unsigned seed;

    $timeformat(-9, 3, " ns", 0);
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    seed       = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    #1;

    case (test_name)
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
      "xcheck":           run_xcheck();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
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
