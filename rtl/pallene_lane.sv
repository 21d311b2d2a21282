// ------------------------------------------------------------------
// pallene_lane.sv
// Hypothesis lane: prediction, distances, score
// ------------------------------------------------------------------

module pallene_lane #(
  parameter int ACCEPT_COPIES = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_active,
  input  logic              in_first,
  input  logic              in_last,
  input  logic              in_pair,
  input  logic [15:0]       in_a_term,
  input  logic [15:0]       in_a_bin,
  input  logic [15:0]       in_b_bin,
  input  logic [11:0]       in_mag_a,
  input  logic [11:0]       in_mis_ab,
  input  logic [7:0][15:0]  in_c_bin,
  input  logic [7:0][11:0]  in_c_mag,
  input  logic [7:0]        in_c_valid,
  input  logic [17:0]       cfg_k_b,
  input  logic [15:0]       cfg_dist_window,
  input  logic [7:0]        cfg_weight,
  input  logic              copy_load,
  output logic              out_active,
  output logic              out_first,
  output logic              out_last,
  output logic [ACCEPT_COPIES-1:0] out_accept,
  output logic [15:0]       out_score,
  output logic [1:0]        out_u,
  output logic [15:0]       out_a_bin,
  output logic [15:0]       out_b_bin
);

  // ------------------------------------------------------------------
  // Candidate compare
  // ------------------------------------------------------------------

  // A key is {missing, distance}. Candidates stay in candidate order
  // (u = 0, -1, +1, then k), so the later one wins only when strictly lower.
  function automatic logic later_wins(input logic [16:0] early_key, input logic [16:0] late_key);
    return late_key < early_key;
  endfunction

  // ------------------------------------------------------------------
  // Configuration copies
  // ------------------------------------------------------------------

  // Loaded only in the cycles after a commit load, while no pixel is in
  // flight and several cycles before the next pixel reaches the lane, so
  // the delay of the copies is never seen. The copies keep every input and
  // register bit within 15 sinks.
  //
  // K_B copy 0 serves the low rows, copy 1 the first three high rows,
  // copy 2 the other two and copy 3 the unfolding. Each weight product has
  // its own W copies for rows 0 and 1, rows 2 and 3, and the high rows,
  // loaded from three first copies. One copy for all four low rows drove 18
  // sinks once mapped for 800 ps.
  logic [3:0][17:0] config_k_b_q;
  logic [2:0][7:0]  config_weight_q;
  logic [7:0][7:0]  config_weight_low_q;
  logic [7:0][7:0]  config_weight_middle_q;
  logic [7:0][7:0]  config_weight_high_q;
  logic             config_clk;

  pallene_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (copy_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      config_k_b_q[copy] <= cfg_k_b;
    end
    config_weight_q <= {3{cfg_weight}};
    for (int k = 0; k < 8; k++) begin
      config_weight_low_q[k]    <= config_weight_q[0];
      config_weight_middle_q[k] <= config_weight_q[1];
      config_weight_high_q[k]   <= config_weight_q[2];
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: multiply
  // ------------------------------------------------------------------

  // radix-4 digits of f_B, d(j) = -2 f[2j+1] + f[2j] + f[2j-1]
  (* keep *) logic [18:0] b_bits;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;

  // Bits 0, 1 and 15 each select a whole row by themselves. Gating them
  // with the pairing valid gives them one sink each, and the product is
  // unused anyway when the pairing does not exist.
  assign b_bits = {2'b00, in_b_bin[15] & in_pair, in_b_bin[14:2], in_b_bin[1:0] & {2{in_pair}}, 1'b0};

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      digit_one[j]      = b_bits[2*j+1] ^ b_bits[2*j];
      digit_two[j]      = (b_bits[2*j+2] & ~b_bits[2*j+1] & ~b_bits[2*j]) | (~b_bits[2*j+2] & b_bits[2*j+1] & b_bits[2*j]);
      digit_negative[j] = b_bits[2*j+2] & ~(b_bits[2*j+1] & b_bits[2*j]);
    end
  end

  // Digits 0 to 3 give the low half product, with the rounding term, and
  // digits 4 to 8 the high one, with the A term. Only the low 32 bits of
  // their sum matter, because the prediction wraps.
  logic [3:0][26:0] low_row;
  logic [26:0]      low_negative;
  logic [26:0]      low_product;
  logic [26:0]      low_k_b;
  logic [4:0][23:0] high_row;
  logic [23:0]      high_negative;
  logic [23:0]      high_product;
  logic [23:0]      high_k_b;
  logic [23:0]      high_upper_k_b;

  assign low_k_b        = {{9{config_k_b_q[0][17]}}, config_k_b_q[0]};
  assign high_k_b       = {{6{config_k_b_q[1][17]}}, config_k_b_q[1]};
  assign high_upper_k_b = {{6{config_k_b_q[2][17]}}, config_k_b_q[2]};

  always_comb begin
    low_negative = '0;
    for (int j = 0; j < 4; j++) begin
      if (digit_one[j]) begin
        low_row[j] = low_k_b;
      end else if (digit_two[j]) begin
        low_row[j] = {low_k_b[25:0], 1'b0};
      end else begin
        low_row[j] = '0;
      end
      low_row[j]        = (low_row[j] ^ {27{digit_negative[j]}}) << (2*j);
      low_negative[2*j] = digit_negative[j];
    end
    high_negative = '0;
    for (int j = 0; j < 5; j++) begin
      if (digit_one[j+4]) begin
        high_row[j] = (j < 3) ? high_k_b : high_upper_k_b;
      end else if (digit_two[j+4]) begin
        high_row[j] = (j < 3) ? {high_k_b[22:0], 1'b0} : {high_upper_k_b[22:0], 1'b0};
      end else begin
        high_row[j] = '0;
      end
      high_row[j]        = (high_row[j] ^ {24{digit_negative[j+4]}}) << (2*j);
      high_negative[2*j] = digit_negative[j+4];
    end
  end

  assign low_product  = low_row[0] + low_row[1] + low_row[2] + low_row[3] + low_negative + 27'h000_8000;
  assign high_product = high_row[0] + high_row[1] + high_row[2] + high_row[3] + high_row[4] + high_negative
                      + {in_a_term, 8'd0};

  logic             mul_active_q;
  logic             mul_first_q;
  logic             mul_last_q;
  logic             mul_pair_q;
  logic [26:0]      mul_low_q;
  logic [1:0]       mul_low_sign_q;
  logic [23:0]      mul_high_q;
  logic [3:0][11:0] mul_mag_a_q;
  logic [1:0][11:0] mul_mis_ab_q;
  logic [15:0]      mul_a_bin_q;
  logic [15:0]      mul_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_active_q <= 1'b0;
    end else begin
      mul_active_q <= in_active;
    end
  end

  always_ff @(posedge clk) begin
    mul_first_q <= in_first;
    mul_last_q  <= in_last;
    mul_pair_q  <= in_pair;
  end

  // A stage's operands load only for a pairing that exists. The others are
  // never accepted, so their operands may be stale.
  logic multiply_clk;

  pallene_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (in_active & in_pair),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    mul_low_q      <= low_product;
    mul_low_sign_q <= {2{low_product[26]}};
    mul_high_q     <= high_product;
    mul_mag_a_q    <= {4{in_mag_a}};
    mul_mis_ab_q   <= {2{in_mis_ab}};
    mul_a_bin_q    <= in_a_bin;
    mul_b_bin_q    <= in_b_bin;
  end

  // ------------------------------------------------------------------
  // C peak copies
  // ------------------------------------------------------------------

  // Loaded as the first pairing of a pixel enters the multiply register, so
  // the predict stage sees the same pixel's peaks for all its pairings.
  logic copy_clk;

  pallene_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (in_active & in_first),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // bin copy 0 serves u = 0 and -1, copy 1 serves u = +1
  logic [1:0][7:0][15:0] copy_c_bin_q;
  logic [7:0][11:0]      copy_c_mag_q;
  logic [7:0]            copy_c_valid_q;

  always_ff @(posedge copy_clk) begin
    copy_c_bin_q   <= {2{in_c_bin}};
    copy_c_mag_q   <= in_c_mag;
    copy_c_valid_q <= in_c_valid;
  end

  // ------------------------------------------------------------------
  // Stage 2: predict
  // ------------------------------------------------------------------

  // predictions in candidate order: u = 0, -1, +1
  logic [31:0]       product_sum;
  logic [2:0][15:0]  unfold;
  logic [2:0][15:0]  prediction;
  logic [2:0][15:0]  prediction_unused;

  // Two sign copies drive the extension bits, to bound the sign's fan-out.
  assign product_sum = {{2{mul_low_sign_q[1]}}, {3{mul_low_sign_q[0]}}, mul_low_q} + {mul_high_q, 8'd0};
  assign unfold[0]   = 16'd0;
  assign unfold[1]   = 16'd0 - config_k_b_q[3][15:0];
  assign unfold[2]   = config_k_b_q[3][15:0];

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      {prediction[u], prediction_unused[u]} = product_sum + {unfold[u], 16'd0};
    end
  end

  logic [23:0][15:0] forward;
  logic [23:0][15:0] backward;
  logic [23:0][16:0] key;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      for (int k = 0; k < 8; k++) begin
        forward[u*8+k]  = prediction[u] - copy_c_bin_q[u/2][k];
        backward[u*8+k] = copy_c_bin_q[u/2][k] - prediction[u];
        key[u*8+k]      = {~copy_c_valid_q[k], forward[u*8+k][15] ? backward[u*8+k] : forward[u*8+k]};
      end
    end
  end

  logic [7:0][11:0] magnitude_gap;
  logic [7:0][12:0] mismatch;
  logic [7:0][5:0]  mismatch_digit;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (mul_mag_a_q[k/2] >= copy_c_mag_q[k]) begin
        magnitude_gap[k] = mul_mag_a_q[k/2] - copy_c_mag_q[k];
      end else begin
        magnitude_gap[k] = copy_c_mag_q[k] - mul_mag_a_q[k/2];
      end
      mismatch[k] = {1'b0, mul_mis_ab_q[k/4]} + {1'b0, magnitude_gap[k]};
    end
  end

  // Digit 0 of the weight product is coded here, in two copies for the
  // low and high bits of its row: its mismatch bits would otherwise each
  // drive a whole row. The order is {negative, two, one}.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mismatch_digit[k] = {2{mismatch[k][1], mismatch[k][1] & ~mismatch[k][0], mismatch[k][0]}};
    end
  end

  logic              pred_active_q;
  logic              pred_first_q;
  logic              pred_last_q;
  logic              pred_pair_q;
  logic [23:0][16:0] pred_key_q;
  logic [7:0][12:1]  pred_mismatch_q;
  logic [7:0][5:0]   pred_digit_q;
  logic [15:0]       pred_a_bin_q;
  logic [15:0]       pred_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_active_q <= 1'b0;
    end else begin
      pred_active_q <= mul_active_q;
    end
  end

  always_ff @(posedge clk) begin
    pred_first_q <= mul_first_q;
    pred_last_q  <= mul_last_q;
    pred_pair_q  <= mul_pair_q;
  end

  logic predict_clk;

  pallene_clock_gate u_predict_gate (
    .clk       (clk),
    .enable    (mul_active_q & mul_pair_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (predict_clk)
  );

  always_ff @(posedge predict_clk) begin
    pred_key_q   <= key;
    for (int k = 0; k < 8; k++) begin
      pred_mismatch_q[k] <= mismatch[k][12:1];
    end
    pred_digit_q <= mismatch_digit;
    pred_a_bin_q <= mul_a_bin_q;
    pred_b_bin_q <= mul_b_bin_q;
  end

  // ------------------------------------------------------------------
  // Stage 3: reduce
  // ------------------------------------------------------------------

  // six groups of four candidates
  logic [5:0][16:0] group_key;
  logic [5:0][4:0]  group_index;

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      group_key[group]   = pred_key_q[group*4];
      group_index[group] = 5'(group*4);
      for (int member = 1; member < 4; member++) begin
        if (later_wins(group_key[group], pred_key_q[group*4+member])) begin
          group_key[group]   = pred_key_q[group*4+member];
          group_index[group] = 5'(group*4+member);
        end
      end
    end
  end

  // W times the mismatch, with radix-4 digits of the mismatch selecting
  // multiples of W. Rows 0 to 3 read the low W copy and rows 4 to 6 the
  // high one. Row 0 takes bits 0 to 4 from digit copy 0, the rest from 1.
  logic [7:0][15:0]      mismatch_bits;
  logic [7:0][6:0][1:0]  weight_one;
  logic [7:0][6:0][1:0]  weight_two;
  logic [7:0][6:0][1:0]  weight_negative;
  logic [7:0][6:0][8:0]  weight_multiple;
  logic [7:0][6:0][20:0] weight_row;
  logic [7:0][20:0]      weight_negative_row;
  logic [7:0][20:0]      weight_product;
  logic [7:0][15:0]      weighted;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      mismatch_bits[k]       = {2'b00, pred_mismatch_q[k], 2'b00};
      weight_negative_row[k] = '0;
      for (int j = 0; j < 7; j++) begin
        if (j == 0) begin
          weight_one[k][j]      = {pred_digit_q[k][3], pred_digit_q[k][0]};
          weight_two[k][j]      = {pred_digit_q[k][4], pred_digit_q[k][1]};
          weight_negative[k][j] = {pred_digit_q[k][5], pred_digit_q[k][2]};
        end else begin
          weight_one[k][j]      = {2{mismatch_bits[k][2*j+1] ^ mismatch_bits[k][2*j]}};
          weight_two[k][j]      = {2{(mismatch_bits[k][2*j+2] & ~mismatch_bits[k][2*j+1] & ~mismatch_bits[k][2*j])
                                   | (~mismatch_bits[k][2*j+2] & mismatch_bits[k][2*j+1] & mismatch_bits[k][2*j])}};
          weight_negative[k][j] = {2{mismatch_bits[k][2*j+2] & ~(mismatch_bits[k][2*j+1] & mismatch_bits[k][2*j])}};
        end

        weight_multiple[k][j] = '0;
        for (int column = 0; column < 9; column++) begin
          if (weight_one[k][j][column / 5] && column < 8) begin
            weight_multiple[k][j][column] = (j < 2) ? config_weight_low_q[k][column]
                                          : (j < 4) ? config_weight_middle_q[k][column]
                                          : config_weight_high_q[k][column];
          end else if (weight_two[k][j][column / 5] && column > 0) begin
            weight_multiple[k][j][column] = (j < 2) ? config_weight_low_q[k][column-1]
                                          : (j < 4) ? config_weight_middle_q[k][column-1]
                                          : config_weight_high_q[k][column-1];
          end
        end

        weight_row[k][j]            = {12'd0, weight_multiple[k][j]} ^ {{16{weight_negative[k][j][1]}}, {5{weight_negative[k][j][0]}}};
        weight_negative_row[k][2*j] = weight_negative[k][j][0];
      end

      weight_product[k] = 21'd8 + weight_negative_row[k];
      for (int j = 0; j < 7; j++) begin
        weight_product[k] = weight_product[k] + (weight_row[k][j] << (2*j));
      end
      weighted[k] = weight_product[k][20] ? 16'hFFFF : weight_product[k][19:4];
    end
  end

  logic             red_active_q;
  logic             red_first_q;
  logic             red_last_q;
  logic             red_pair_q;
  logic [5:0][16:0] red_key_q;
  logic [5:0][4:0]  red_index_q;
  logic [7:0][15:0] red_weighted_q;
  logic [15:0]      red_a_bin_q;
  logic [15:0]      red_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      red_active_q <= 1'b0;
    end else begin
      red_active_q <= pred_active_q;
    end
  end

  always_ff @(posedge clk) begin
    red_first_q <= pred_first_q;
    red_last_q  <= pred_last_q;
    red_pair_q  <= pred_pair_q;
  end

  logic reduce_clk;

  pallene_clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (pred_active_q & pred_pair_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    red_key_q      <= group_key;
    red_index_q    <= group_index;
    red_weighted_q <= weighted;
    red_a_bin_q    <= pred_a_bin_q;
    red_b_bin_q    <= pred_b_bin_q;
  end

  // ------------------------------------------------------------------
  // Stage 4: select
  // ------------------------------------------------------------------

  // two halves of three group winners, each with its weighted mismatch
  logic [1:0][16:0] half_key;
  logic [1:0][4:0]  half_index;
  logic [1:0][15:0] half_weighted;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_key[half]   = red_key_q[half*3];
      half_index[half] = red_index_q[half*3];
      for (int member = 1; member < 3; member++) begin
        if (later_wins(half_key[half], red_key_q[half*3+member])) begin
          half_key[half]   = red_key_q[half*3+member];
          half_index[half] = red_index_q[half*3+member];
        end
      end
      half_weighted[half] = red_weighted_q[half_index[half][2:0]];
    end
  end

  logic             sel_active_q;
  logic             sel_first_q;
  logic             sel_last_q;
  logic             sel_pair_q;
  logic [1:0][16:0] sel_key_q;
  logic [1:0][1:0]  sel_rank_q;
  logic [1:0][15:0] sel_weighted_q;
  logic [15:0]      sel_a_bin_q;
  logic [15:0]      sel_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_active_q <= 1'b0;
    end else begin
      sel_active_q <= red_active_q;
    end
  end

  always_ff @(posedge clk) begin
    sel_first_q <= red_first_q;
    sel_last_q  <= red_last_q;
    sel_pair_q  <= red_pair_q;
  end

  logic select_clk;

  pallene_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (red_active_q & red_pair_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int half = 0; half < 2; half++) begin
      sel_key_q[half]      <= half_key[half];
      sel_rank_q[half]     <= half_index[half][4:3];
      sel_weighted_q[half] <= half_weighted[half];
    end
    sel_a_bin_q <= red_a_bin_q;
    sel_b_bin_q <= red_b_bin_q;
  end

  // ------------------------------------------------------------------
  // Stage 5: score
  // ------------------------------------------------------------------

  logic [16:0] best_key;
  logic [1:0]  best_rank;
  logic [15:0] best_weighted;

  always_comb begin
    if (later_wins(sel_key_q[0], sel_key_q[1])) begin
      best_key      = sel_key_q[1];
      best_rank     = sel_rank_q[1];
      best_weighted = sel_weighted_q[1];
    end else begin
      best_key      = sel_key_q[0];
      best_rank     = sel_rank_q[0];
      best_weighted = sel_weighted_q[0];
    end
  end

  logic [16:0] score_sum;
  logic        in_window;
  logic [1:0]  u_code;

  assign score_sum = {1'b0, best_key[15:0]} + {1'b0, best_weighted};
  assign in_window = ~best_key[16] & (best_key[15:0] <= cfg_dist_window);

  // urank 0, 1, 2 gives u code 00, 11, 01
  always_comb begin
    case (best_rank)
      2'd1:    u_code = 2'b11;
      2'd2:    u_code = 2'b01;
      default: u_code = 2'b00;
    endcase
  end

  // Only the valid bits are reset. The other outputs are read with
  // out_active, and the minimum reset length flushes them. The score,
  // pairing index and bins are read only with out_accept.
  logic        score_active_q;
  logic        score_first_q;
  logic        score_last_q;
  logic [ACCEPT_COPIES-1:0] score_accept_q;
  logic [15:0] score_value_q;
  logic [1:0]  score_u_q;
  logic [15:0] score_a_bin_q;
  logic [15:0] score_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_active_q <= 1'b0;
    end else begin
      score_active_q <= sel_active_q;
    end
  end

  always_ff @(posedge clk) begin
    score_first_q  <= sel_first_q;
    score_last_q   <= sel_last_q;
    score_accept_q <= {ACCEPT_COPIES{sel_active_q & sel_pair_q & in_window}};
  end

  logic score_clk;

  pallene_clock_gate u_score_gate (
    .clk       (clk),
    .enable    (sel_active_q & sel_pair_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_value_q  <= score_sum[16] ? 16'hFFFF : score_sum[15:0];
    score_u_q      <= u_code;
    score_a_bin_q  <= sel_a_bin_q;
    score_b_bin_q  <= sel_b_bin_q;
  end

  assign out_active = score_active_q;
  assign out_first  = score_first_q;
  assign out_last   = score_last_q;
  assign out_accept = score_accept_q;
  assign out_score  = score_value_q;
  assign out_u      = score_u_q;
  assign out_a_bin  = score_a_bin_q;
  assign out_b_bin  = score_b_bin_q;

endmodule
