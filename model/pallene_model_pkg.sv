// ------------------------------------------------------------------
// pallene_model_pkg.sv
// Bit-exact reference model of the solver
// ------------------------------------------------------------------

package pallene_model_pkg;

  // ================================================================
  // Types
  // ================================================================

  typedef struct packed {
    logic        enable;
    logic [17:0] k_a;
    logic [17:0] k_b;
    logic [15:0] k_0;
    logic [15:0] dist_window;
    logic [7:0]  weight;
    logic [17:0] k_ra;
    logic [17:0] k_rb;
    logic [17:0] k_va;
    logic [17:0] k_vb;
    logic [15:0] range_min;
    logic [15:0] range_max;
    logic [15:0] vel_min;
    logic [15:0] vel_max;
  } config_t;

  // bank word: slot k in [28k+27:28k], valid mask in [231:224]
  typedef logic [255:0] pixel_word_t;
  typedef logic [1:0][63:0] result_pair_t;

  localparam int SLOPES   = 3;
  localparam int PIXELS   = 64;
  localparam int PEAKS    = 8;

  // flag bits of one slope
  localparam int FLAG_DROPPED   = 0;
  localparam int FLAG_SHORT     = 1;
  localparam int FLAG_OVERFLOW  = 2;
  localparam int FLAG_MISPLACED = 3;

  // ================================================================
  // Arithmetic
  // ================================================================

  function automatic longint rnd16(input longint value);
    return (value + 64'sd32768) >>> 16;
  endfunction

  function automatic longint coefficient(input logic [17:0] raw);
    return longint'(signed'({{46{raw[17]}}, raw}));
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint peak_bin(input pixel_word_t word, input int slot);
    return longint'(word[28*slot +: 16]);
  endfunction

  function automatic longint peak_mag(input pixel_word_t word, input int slot);
    return longint'(word[28*slot+16 +: 12]);
  endfunction

  function automatic bit peak_valid(input pixel_word_t word, input int slot);
    return word[224+slot];
  endfunction

  function automatic longint wrap16(input longint value);
    return value & 64'hFFFF;
  endfunction

  function automatic longint absolute(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // u code on the egress word
  function automatic logic [1:0] u_code(input int unfold);
    case (unfold)
      1:       return 2'b01;
      -1:      return 2'b11;
      default: return 2'b00;
    endcase
  endfunction

  // ================================================================
  // One pixel
  // ================================================================

  function automatic result_pair_t solve_pixel(input config_t     cfg,
                                               input pixel_word_t a_word,
                                               input pixel_word_t b_word,
                                               input pixel_word_t c_word,
                                               input int          pixel,
                                               input logic [3:0]  tag);
    /*verilator no_inline_task*/
    longint k_a;
    longint k_b;
    longint k_0;
    longint window;
    longint weight;
    bit     found     [2];
    longint win_score [2];
    longint win_a_bin [2];
    longint win_b_bin [2];
    int     win_unfold[2];
    result_pair_t result;

    k_a    = coefficient(cfg.k_a);
    k_b    = coefficient(cfg.k_b);
    k_0    = longint'(cfg.k_0);
    window = longint'(cfg.dist_window);
    weight = longint'(cfg.weight);
    found[0] = 0;
    found[1] = 0;

    // pairings in index order, so a strict compare keeps the lower n on a tie
    for (int n = 0; n < 64; n++) begin
      int     a_slot;
      int     b_slot;
      longint f_a;
      longint f_b;
      longint pred0;
      longint best_distance;
      int     best_slot;
      int     best_unfold;
      longint mismatch;
      longint weighted;
      longint score;

      a_slot = n / 8;
      b_slot = n % 8;
      if (!peak_valid(a_word, a_slot) || !peak_valid(b_word, b_slot)) begin
        continue;
      end
      if (c_word[231:224] == 8'h00) begin
        continue;
      end

      // prediction, wrapped to the FFT length
      f_a   = peak_bin(a_word, a_slot);
      f_b   = peak_bin(b_word, b_slot);
      pred0 = wrap16(rnd16(k_a * f_a) + rnd16(k_b * f_b) + k_0);

      // least distance, candidate order u = 0, -1, +1 then slot
      best_distance = 64'sd1 << 20;
      best_slot     = 0;
      best_unfold   = 0;
      for (int rank = 0; rank < 3; rank++) begin
        int     unfold;
        longint pred;
        unfold = (rank == 0) ? 0 : ((rank == 1) ? -1 : 1);
        pred   = wrap16(pred0 + unfold * k_b);
        for (int k = 0; k < 8; k++) begin
          longint f_c;
          longint up;
          longint down;
          longint distance;
          if (!peak_valid(c_word, k)) begin
            continue;
          end
          f_c      = peak_bin(c_word, k);
          up       = wrap16(pred - f_c);
          down     = wrap16(f_c - pred);
          distance = (up < down) ? up : down;
          if (distance < best_distance) begin
            best_distance = distance;
            best_slot     = k;
            best_unfold   = unfold;
          end
        end
      end

      if (best_distance > window) begin
        continue;
      end

      // score
      mismatch = absolute(peak_mag(a_word, a_slot) - peak_mag(b_word, b_slot))
               + absolute(peak_mag(a_word, a_slot) - peak_mag(c_word, best_slot));
      weighted = clamp((weight * mismatch + 8) >>> 4, 0, 65535);
      score    = clamp(best_distance + weighted, 0, 65535);

      // best two
      if (!found[0] || score < win_score[0]) begin
        found[1]      = found[0];
        win_score[1]  = win_score[0];
        win_a_bin[1]  = win_a_bin[0];
        win_b_bin[1]  = win_b_bin[0];
        win_unfold[1] = win_unfold[0];
        found[0]      = 1;
        win_score[0]  = score;
        win_a_bin[0]  = f_a;
        win_b_bin[0]  = f_b;
        win_unfold[0] = best_unfold;
      end else if (!found[1] || score < win_score[1]) begin
        found[1]      = 1;
        win_score[1]  = score;
        win_a_bin[1]  = f_a;
        win_b_bin[1]  = f_b;
        win_unfold[1] = best_unfold;
      end
    end

    // conversion and word assembly
    for (int rank = 0; rank < 2; rank++) begin
      logic [63:0] word;
      longint      range;
      longint      velocity;
      longint      b_unfolded;
      bit          valid;

      word = '0;
      if (found[rank]) begin
        b_unfolded = win_b_bin[rank] + 65536 * win_unfold[rank];
        range      = clamp(rnd16(coefficient(cfg.k_ra) * win_a_bin[rank]
                                 + coefficient(cfg.k_rb) * b_unfolded), 0, 65535);
        velocity   = clamp(rnd16(coefficient(cfg.k_va) * win_a_bin[rank]
                                 + coefficient(cfg.k_vb) * b_unfolded), -32768, 32767);
        valid      = (range >= longint'(cfg.range_min))
                  && (range <= longint'(cfg.range_max))
                  && (velocity >= longint'(signed'(cfg.vel_min)))
                  && (velocity <= longint'(signed'(cfg.vel_max)));
        word[15:0]  = range[15:0];
        word[31:16] = velocity[15:0];
        word[47:32] = win_score[rank][15:0];
        word[55]    = valid;
        word[61:60] = u_code(win_unfold[rank]);
      end else begin
        word[47:32] = 16'hFFFF;
      end
      word[53:48]  = pixel[5:0];
      word[54]     = rank[0];
      word[59:56]  = tag;
      result[rank] = word;
    end

    // tie: both winners valid with equal scores
    if (result[0][55] && result[1][55] && result[0][47:32] == result[1][47:32]) begin
      result[0][62] = 1'b1;
      result[1][62] = 1'b1;
    end

    return result;
  endfunction

  // ================================================================
  // Ingress framing
  // ================================================================

  // per-slope packing state
  bit          slope_first_beat [SLOPES];
  bit          slope_frame_open [SLOPES];
  bit          slope_dropping   [SLOPES];
  int          slope_pixel      [SLOPES];
  logic [3:0]  slope_tag        [SLOPES];
  pixel_word_t slope_packing    [SLOPES];
  int          slope_slots      [SLOPES];
  logic [3:0]  slope_flags      [SLOPES];
  pixel_word_t slope_words      [SLOPES][PIXELS];

  // closed banks waiting for the solver, a ring per slope
  localparam int CLOSED_DEPTH = 8;

  pixel_word_t closed_words [SLOPES][CLOSED_DEPTH][PIXELS];
  logic [3:0]  closed_tags  [SLOPES][CLOSED_DEPTH];
  int          closed_head  [SLOPES] = '{default: 0};
  int          closed_count [SLOPES] = '{default: 0};
  int          model_errors = 0;

  // frame control
  bit          tag_mismatch     = 0;
  pixel_word_t solved_words [$];
  logic [3:0]  solved_tags  [$];
  int          discarded_frames = 0;

  function automatic void reset_framing();
    for (int s = 0; s < SLOPES; s++) begin
      slope_first_beat[s] = 1;
      slope_frame_open[s] = 0;
      slope_dropping[s]   = 0;
      slope_pixel[s]      = 0;
      slope_tag[s]        = '0;
      slope_packing[s]    = '0;
      slope_slots[s]      = 0;
      slope_flags[s]      = '0;
      closed_head[s]      = 0;
      closed_count[s]     = 0;
    end
    tag_mismatch     = 0;
    discarded_frames = 0;
    model_errors     = 0;
    solved_words.delete();
    solved_tags.delete();
  endfunction

  function automatic void clear_flags();
    for (int s = 0; s < SLOPES; s++) begin
      slope_flags[s] = '0;
    end
    tag_mismatch = 0;
  endfunction

  // FLAGS register layout
  function automatic logic [31:0] flag_word();
    logic [31:0] word;
    word = '0;
    for (int s = 0; s < SLOPES; s++) begin
      word[4*s +: 4] = slope_flags[s];
    end
    word[12] = tag_mismatch;
    return word;
  endfunction

  function automatic bit tag_older(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] difference;
    difference = second - first;
    return (difference >= 4'd1) && (difference <= 4'd7);
  endfunction

  function automatic void close_bank(input int s);
    int slot;
    slope_frame_open[s] = 0;
    if (closed_count[s] == CLOSED_DEPTH) begin
      model_errors++;
      return;
    end
    slot = (closed_head[s] + closed_count[s]) % CLOSED_DEPTH;
    for (int p = 0; p < PIXELS; p++) begin
      closed_words[s][slot][p] = slope_words[s][p];
    end
    closed_tags[s][slot] = slope_tag[s];
    closed_count[s]++;
  endfunction

  function automatic void drop_head(input int s);
    closed_head[s] = (closed_head[s] + 1) % CLOSED_DEPTH;
    closed_count[s]--;
  endfunction

  // grant or discard while all three heads are closed
  function automatic void resolve_frames();
    while (closed_count[0] > 0 && closed_count[1] > 0 && closed_count[2] > 0) begin
      logic [3:0] head [SLOPES];
      bit         older[SLOPES];
      bit         any_older;

      for (int s = 0; s < SLOPES; s++) begin
        head[s] = closed_tags[s][closed_head[s]];
      end

      if (head[0] == head[1] && head[1] == head[2]) begin
        for (int s = 0; s < SLOPES; s++) begin
          for (int p = 0; p < PIXELS; p++) begin
            solved_words.push_back(closed_words[s][closed_head[s]][p]);
          end
          drop_head(s);
        end
        solved_tags.push_back(head[0]);
        continue;
      end

      any_older = 0;
      for (int s = 0; s < SLOPES; s++) begin
        older[s] = 0;
        for (int t = 0; t < SLOPES; t++) begin
          if (tag_older(head[s], head[t])) begin
            older[s] = 1;
          end
        end
        any_older |= older[s];
      end

      // tags eight apart: nothing is older, so all three go
      for (int s = 0; s < SLOPES; s++) begin
        if (older[s] || !any_older) begin
          drop_head(s);
          discarded_frames++;
        end
      end
      tag_mismatch = 1;
    end
  endfunction

  function automatic void take_peak(input int s, input logic [31:0] half);
    if (slope_slots[s] >= PEAKS) begin
      slope_flags[s][FLAG_OVERFLOW] = 1;
      return;
    end
    slope_packing[s][28*slope_slots[s] +: 28] = half[27:0];
    slope_packing[s][224+slope_slots[s]]      = 1'b1;
    slope_slots[s]++;
  endfunction

  // one accepted ingress beat
  function automatic void ingress_beat(input int          s,
                                       input logic [63:0] tdata,
                                       input logic [7:0]  tkeep,
                                       input logic        tuser,
                                       input logic        tlast);
    if (slope_first_beat[s]) begin
      slope_packing[s] = '0;
      slope_slots[s]   = 0;
      slope_dropping[s] = 0;
      if (tuser) begin
        if (slope_frame_open[s]) begin
          for (int p = slope_pixel[s]; p < PIXELS; p++) begin
            slope_words[s][p] = '0;
          end
          slope_flags[s][FLAG_SHORT] = 1;
          close_bank(s);
        end
        slope_frame_open[s] = 1;
        slope_tag[s]        = tdata[31:28];
        slope_pixel[s]      = 0;
      end else if (!slope_frame_open[s]) begin
        slope_dropping[s] = 1;
      end
    end else if (tuser) begin
      slope_flags[s][FLAG_MISPLACED] = 1;
    end

    if (slope_dropping[s]) begin
      slope_flags[s][FLAG_DROPPED] = 1;
    end else begin
      if (tkeep[3:0] == 4'hF) begin
        take_peak(s, tdata[31:0]);
      end
      if (tkeep[7:4] == 4'hF) begin
        take_peak(s, tdata[63:32]);
      end
    end

    slope_first_beat[s] = tlast;
    if (tlast && !slope_dropping[s]) begin
      slope_words[s][slope_pixel[s]] = slope_packing[s];
      slope_pixel[s]++;
      if (slope_pixel[s] == PIXELS) begin
        close_bank(s);
      end
    end

    resolve_frames();
  endfunction

endpackage
