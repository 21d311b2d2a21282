// ------------------------------------------------------------------
// pallene_lane.sv
// Hypothesis lane: prediction, distances, score
// ------------------------------------------------------------------

module pallene_lane (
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
  output logic              out_active,
  output logic              out_first,
  output logic              out_last,
  output logic              out_accept,
  output logic [15:0]       out_score,
  output logic [1:0]        out_u,
  output logic [15:0]       out_a_bin,
  output logic [15:0]       out_b_bin
);

  // ------------------------------------------------------------------
  // Candidate compare
  // ------------------------------------------------------------------

  // A key is {missing, distance}; the later candidate wins only when strictly lower.
  function automatic logic later_wins(input logic [16:0] early_key, input logic [16:0] late_key);
    return late_key < early_key;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1: multiply
  // ------------------------------------------------------------------

  // Only the low 32 product bits matter, because the prediction wraps.
  logic [15:0] product_round;
  logic [15:0] product_unused;

  assign {product_round, product_unused} = {{14{cfg_k_b[17]}}, cfg_k_b} * {16'd0, in_b_bin} + 32'h0000_8000;

  logic        mul_active_q;
  logic        mul_first_q;
  logic        mul_last_q;
  logic        mul_pair_q;
  logic [15:0] mul_round_q;
  logic [15:0] mul_a_term_q;
  logic [15:0] mul_a_bin_q;
  logic [15:0] mul_b_bin_q;
  logic [11:0] mul_mag_a_q;
  logic [11:0] mul_mis_ab_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_active_q <= 1'b0;
      mul_first_q  <= 1'b0;
      mul_last_q   <= 1'b0;
    end else begin
      mul_active_q <= in_active;
      mul_first_q  <= in_first;
      mul_last_q   <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    mul_pair_q   <= in_pair;
    mul_round_q  <= product_round;
    mul_a_term_q <= in_a_term;
    mul_a_bin_q  <= in_a_bin;
    mul_b_bin_q  <= in_b_bin;
    mul_mag_a_q  <= in_mag_a;
    mul_mis_ab_q <= in_mis_ab;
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

  logic [7:0][15:0] copy_c_bin_q;
  logic [7:0][11:0] copy_c_mag_q;
  logic [7:0]       copy_c_valid_q;

  always_ff @(posedge copy_clk) begin
    copy_c_bin_q   <= in_c_bin;
    copy_c_mag_q   <= in_c_mag;
    copy_c_valid_q <= in_c_valid;
  end

  // ------------------------------------------------------------------
  // Stage 2: predict
  // ------------------------------------------------------------------

  // predictions in candidate order: u = 0, -1, +1
  logic [2:0][15:0] prediction;

  assign prediction[0] = mul_a_term_q + mul_round_q;
  assign prediction[1] = prediction[0] - cfg_k_b[15:0];
  assign prediction[2] = prediction[0] + cfg_k_b[15:0];

  logic [23:0][15:0] distance;
  logic [23:0][15:0] forward;
  logic [23:0][15:0] backward;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      for (int k = 0; k < 8; k++) begin
        forward[u*8+k]  = prediction[u] - copy_c_bin_q[k];
        backward[u*8+k] = copy_c_bin_q[k] - prediction[u];
        distance[u*8+k] = forward[u*8+k][15] ? backward[u*8+k] : forward[u*8+k];
      end
    end
  end

  logic [7:0][12:0] mismatch;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (mul_mag_a_q >= copy_c_mag_q[k]) begin
        mismatch[k] = {1'b0, mul_mis_ab_q} + {1'b0, mul_mag_a_q - copy_c_mag_q[k]};
      end else begin
        mismatch[k] = {1'b0, mul_mis_ab_q} + {1'b0, copy_c_mag_q[k] - mul_mag_a_q};
      end
    end
  end

  logic              pred_active_q;
  logic              pred_first_q;
  logic              pred_last_q;
  logic              pred_pair_q;
  logic [23:0][15:0] pred_distance_q;
  logic [7:0]        pred_c_valid_q;
  logic [7:0][12:0]  pred_mismatch_q;
  logic [15:0]       pred_a_bin_q;
  logic [15:0]       pred_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_active_q <= 1'b0;
      pred_first_q  <= 1'b0;
      pred_last_q   <= 1'b0;
    end else begin
      pred_active_q <= mul_active_q;
      pred_first_q  <= mul_first_q;
      pred_last_q   <= mul_last_q;
    end
  end

  always_ff @(posedge clk) begin
    pred_pair_q     <= mul_pair_q;
    pred_distance_q <= distance;
    pred_c_valid_q  <= copy_c_valid_q;
    pred_mismatch_q <= mismatch;
    pred_a_bin_q    <= mul_a_bin_q;
    pred_b_bin_q    <= mul_b_bin_q;
  end

  // ------------------------------------------------------------------
  // Stage 3: reduce
  // ------------------------------------------------------------------

  // Four groups of six candidates, in candidate order, each to its least key.
  logic [23:0][16:0] key;

  always_comb begin
    for (int index = 0; index < 24; index++) begin
      key[index] = {~pred_c_valid_q[index % 8], pred_distance_q[index]};
    end
  end

  logic [3:0][16:0] group_key;
  logic [3:0][4:0]  group_index;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_key[group]   = key[group*6];
      group_index[group] = 5'(group*6);
      for (int member = 1; member < 6; member++) begin
        if (later_wins(group_key[group], key[group*6+member])) begin
          group_key[group]   = key[group*6+member];
          group_index[group] = 5'(group*6+member);
        end
      end
    end
  end

  logic [7:0][15:0] weighted;
  logic [7:0][20:0] weight_product;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      weight_product[k] = cfg_weight * pred_mismatch_q[k] + 21'd8;
      weighted[k]       = (weight_product[k][20:4] > 17'd65535) ? 16'hFFFF : weight_product[k][19:4];
    end
  end

  logic             red_active_q;
  logic             red_first_q;
  logic             red_last_q;
  logic             red_pair_q;
  logic [3:0][16:0] red_key_q;
  logic [3:0][4:0]  red_index_q;
  logic [7:0][15:0] red_weighted_q;
  logic [15:0]      red_a_bin_q;
  logic [15:0]      red_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      red_active_q <= 1'b0;
      red_first_q  <= 1'b0;
      red_last_q   <= 1'b0;
    end else begin
      red_active_q <= pred_active_q;
      red_first_q  <= pred_first_q;
      red_last_q   <= pred_last_q;
    end
  end

  always_ff @(posedge clk) begin
    red_pair_q     <= pred_pair_q;
    red_key_q      <= group_key;
    red_index_q    <= group_index;
    red_weighted_q <= weighted;
    red_a_bin_q    <= pred_a_bin_q;
    red_b_bin_q    <= pred_b_bin_q;
  end

  // ------------------------------------------------------------------
  // Stage 4: select
  // ------------------------------------------------------------------

  logic [3:0][15:0] group_weighted;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_weighted[group] = red_weighted_q[red_index_q[group] % 8];
    end
  end

  logic [16:0] best_key;
  logic [1:0]  best_rank;
  logic [15:0] best_weighted;

  always_comb begin
    best_key      = red_key_q[0];
    best_rank     = red_index_q[0][4:3];
    best_weighted = group_weighted[0];
    for (int group = 1; group < 4; group++) begin
      if (later_wins(best_key, red_key_q[group])) begin
        best_key      = red_key_q[group];
        best_rank     = red_index_q[group][4:3];
        best_weighted = group_weighted[group];
      end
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

  logic        score_active_q;
  logic        score_first_q;
  logic        score_last_q;
  logic        score_accept_q;
  logic [15:0] score_value_q;
  logic [1:0]  score_u_q;
  logic [15:0] score_a_bin_q;
  logic [15:0] score_b_bin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_active_q <= 1'b0;
      score_first_q  <= 1'b0;
      score_last_q   <= 1'b0;
      score_accept_q <= 1'b0;
    end else begin
      score_active_q <= red_active_q;
      score_first_q  <= red_first_q;
      score_last_q   <= red_last_q;
      score_accept_q <= red_active_q & red_pair_q & in_window;
    end
  end

  always_ff @(posedge clk) begin
    score_value_q <= score_sum[16] ? 16'hFFFF : score_sum[15:0];
    score_u_q     <= u_code;
    score_a_bin_q <= red_a_bin_q;
    score_b_bin_q <= red_b_bin_q;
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
