// ------------------------------------------------------------------
// pallene_target_solver.sv
// Range and velocity of the two winners
// ------------------------------------------------------------------

module pallene_target_solver (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            result_valid,
  input  logic [1:0]      result_exists,
  input  logic [1:0][15:0] result_score,
  input  logic [1:0][1:0] result_u,
  input  logic [1:0][15:0] result_a_bin,
  input  logic [1:0][15:0] result_b_bin,

  input  logic [17:0]     cfg_k_ra,
  input  logic [17:0]     cfg_k_rb,
  input  logic [17:0]     cfg_k_va,
  input  logic [17:0]     cfg_k_vb,
  input  logic [15:0]     cfg_range_min,
  input  logic [15:0]     cfg_range_max,
  input  logic [15:0]     cfg_vel_min,
  input  logic [15:0]     cfg_vel_max,

  input  logic            grant_pulse,
  input  logic [3:0]      grant_tag,

  output logic            queue_write,
  output logic [63:0]     queue_data,
  output logic            pixel_written
);

  // Eight products per pixel through one multiplier, in the order
  // K_RA f_A, K_RB f_B', K_VA f_A, K_VB f_B' for rank 0, then rank 1.

  // ------------------------------------------------------------------
  // Winner registers
  // ------------------------------------------------------------------

  logic             winner_clk;
  logic [1:0]       exists_q;
  logic [1:0][15:0] score_q;
  logic [1:0][1:0]  u_q;
  logic [1:0][15:0] a_bin_q;
  logic [1:0][15:0] b_bin_q;

  pallene_clock_gate u_winner_gate (
    .clk       (clk),
    .enable    (result_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    exists_q <= result_exists;
    score_q  <= result_score;
    u_q      <= result_u;
    a_bin_q  <= result_a_bin;
    b_bin_q  <= result_b_bin;
  end

  // ------------------------------------------------------------------
  // Step sequence and operand select
  // ------------------------------------------------------------------

  logic       step_active_q;
  logic [2:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active_q <= 1'b0;
      step_q        <= 3'd0;
    end else if (result_valid) begin
      step_active_q <= 1'b1;
      step_q        <= 3'd0;
    end else if (step_active_q) begin
      step_active_q <= step_q != 3'd7;
      step_q        <= step_q + 3'd1;
    end
  end

  logic        step_rank;
  logic [17:0] coefficient;
  logic [17:0] operand;

  assign step_rank = step_q[2];

  // f_B' = f_B + 65536 u, and the u code is its upper two bits
  always_comb begin
    case (step_q[1:0])
      2'd0:    coefficient = cfg_k_ra;
      2'd1:    coefficient = cfg_k_rb;
      2'd2:    coefficient = cfg_k_va;
      default: coefficient = cfg_k_vb;
    endcase
    operand = step_q[0] ? {u_q[step_rank], b_bin_q[step_rank]} : {2'b00, a_bin_q[step_rank]};
  end

  logic        operand_valid_q;
  logic [2:0]  operand_step_q;
  logic [17:0] operand_coefficient_q;
  logic [17:0] operand_bin_q;

  always_ff @(posedge clk) begin
    operand_step_q        <= step_q;
    operand_coefficient_q <= coefficient;
    operand_bin_q         <= operand;
  end

  // word fields of each rank, held past the next pixel's capture
  logic [1:0]      field_clk;
  logic [1:0]      field_exists_q;
  logic [1:0][15:0] field_score_q;
  logic [1:0][1:0] field_u_q;

  for (genvar rank = 0; rank < 2; rank++) begin : g_field
    logic        exists_value_q;
    logic [15:0] score_value_q;
    logic [1:0]  u_value_q;

    pallene_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (step_active_q & (step_q == 3'(4 * rank + 3))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (field_clk[rank])
    );

    always_ff @(posedge field_clk[rank]) begin
      exists_value_q <= exists_q[rank];
      score_value_q  <= score_q[rank];
      u_value_q      <= u_q[rank];
    end

    assign field_exists_q[rank] = exists_value_q;
    assign field_score_q[rank]  = score_value_q;
    assign field_u_q[rank]      = u_value_q;
  end

  // ------------------------------------------------------------------
  // Multiplier
  // ------------------------------------------------------------------

  localparam int WIDTH = 38;
  localparam int ROWS  = 19;

  function automatic int reduced(input int rows);
    return (rows / 3) * 2 + (rows % 3);
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int index = 0; index < level; index++) begin
      rows = reduced(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    count = 0;
    while (rows > 2) begin
      rows  = reduced(rows);
      count = count + 1;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Signed by signed: the top row of the operand is subtracted, as its
  // complement plus one in the constant row. The even step of each sum
  // also carries the rounding constant.
  logic [WIDTH-1:0] multiplicand;
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  assign multiplicand = WIDTH'(signed'(operand_coefficient_q));

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int row = 0; row < 17; row++) begin
      tree[0][row] = operand_bin_q[row] ? (multiplicand << row) : '0;
    end
    tree[0][17] = operand_bin_q[17] ? ~(multiplicand << 17) : '0;
    tree[0][18] = {{(WIDTH-16){1'b0}}, ~operand_step_q[0], 14'd0, operand_bin_q[17]};

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < rows_at(level)) begin
          tree[level+1][2*group]   = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
          tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                    | (tree[level][3*group] & tree[level][3*group+2])
                                    | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= (rows_at(level) / 3) * 3 && row < rows_at(level)) begin
          tree[level+1][(rows_at(level) / 3) * 2 + row - (rows_at(level) / 3) * 3] = tree[level][row];
        end
      end
    end
  end

  logic             multiply_valid_q;
  logic [2:0]       multiply_step_q;
  logic [WIDTH-1:0] multiply_sum_q;
  logic [WIDTH-1:0] multiply_carry_q;

  always_ff @(posedge clk) begin
    multiply_step_q  <= operand_step_q;
    multiply_sum_q   <= tree[LEVELS][0];
    multiply_carry_q <= tree[LEVELS][1];
  end

  // final add
  logic             product_valid_q;
  logic [2:0]       product_step_q;
  logic [WIDTH-1:0] product_q;

  always_ff @(posedge clk) begin
    product_step_q <= multiply_step_q;
    product_q      <= multiply_sum_q + multiply_carry_q;
  end

  // ------------------------------------------------------------------
  // Sum of the two products
  // ------------------------------------------------------------------

  logic             accumulator_clk;
  logic [WIDTH-1:0] accumulator_q;
  logic             total_valid_q;
  logic [2:0]       total_step_q;
  logic [WIDTH-1:0] total_q;

  pallene_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (product_valid_q & ~product_step_q[0]),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_q <= product_q;
  end

  always_ff @(posedge clk) begin
    total_step_q <= product_step_q;
    total_q      <= accumulator_q + product_q;
  end

  // ------------------------------------------------------------------
  // Clamp
  // ------------------------------------------------------------------

  // rnd16 of the sum: the rounding constant is already in, so shift
  localparam logic signed [WIDTH-17:0] VELOCITY_LOW  = -32768;
  localparam logic signed [WIDTH-17:0] VELOCITY_HIGH = 32767;
  localparam logic signed [WIDTH-17:0] RANGE_HIGH    = 65535;

  logic signed [WIDTH-17:0] rounded;
  logic        [15:0]       clamped;

  assign rounded = signed'(total_q[WIDTH-1:16]);

  always_comb begin
    if (total_step_q[1]) begin
      if (rounded < VELOCITY_LOW) begin
        clamped = 16'h8000;
      end else if (rounded > VELOCITY_HIGH) begin
        clamped = 16'h7FFF;
      end else begin
        clamped = rounded[15:0];
      end
    end else begin
      if (rounded[WIDTH-17]) begin
        clamped = 16'h0000;
      end else if (rounded > RANGE_HIGH) begin
        clamped = 16'hFFFF;
      end else begin
        clamped = rounded[15:0];
      end
    end
  end

  logic        clamp_valid_q;
  logic [2:0]  clamp_step_q;
  logic [15:0] clamp_q;

  always_ff @(posedge clk) begin
    clamp_step_q <= total_step_q;
    clamp_q      <= clamped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q  <= 1'b0;
      multiply_valid_q <= 1'b0;
      product_valid_q  <= 1'b0;
      total_valid_q    <= 1'b0;
      clamp_valid_q    <= 1'b0;
    end else begin
      operand_valid_q  <= step_active_q;
      multiply_valid_q <= operand_valid_q;
      product_valid_q  <= multiply_valid_q;
      total_valid_q    <= product_valid_q & product_step_q[0];
      clamp_valid_q    <= total_valid_q;
    end
  end

  // ------------------------------------------------------------------
  // Window test and word
  // ------------------------------------------------------------------

  logic        range_clk;
  logic [15:0] range_q;
  logic        range_ok_q;
  logic        range_step;
  logic        velocity_step;

  assign range_step    = clamp_valid_q & ~clamp_step_q[1];
  assign velocity_step = clamp_valid_q & clamp_step_q[1];

  pallene_clock_gate u_range_gate (
    .clk       (clk),
    .enable    (range_step),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_q    <= clamp_q;
    range_ok_q <= (clamp_q >= cfg_range_min) & (clamp_q <= cfg_range_max);
  end

  // frame tags of granted frames not yet written out, and the channel
  logic [5:0] channel_q;
  logic [3:0] tag_head_q;
  logic [3:0] tag_tail_q;
  logic [1:0] tag_count_q;
  logic       word_rank;
  logic       frame_end;

  assign word_rank = clamp_step_q[2];
  assign frame_end = velocity_step & word_rank & (channel_q == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_q   <= 6'd0;
      tag_count_q <= 2'd0;
    end else begin
      if (velocity_step & word_rank) begin
        channel_q <= channel_q + 6'd1;
      end
      tag_count_q <= tag_count_q + {1'b0, grant_pulse} - {1'b0, frame_end};
    end
  end

  logic head_clk;
  logic tail_clk;
  logic head_load;

  assign head_load = frame_end | (grant_pulse & (tag_count_q == 2'd0));

  pallene_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  pallene_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (grant_pulse),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  // a grant that meets the end of the only frame goes straight to the head
  always_ff @(posedge head_clk) begin
    tag_head_q <= (frame_end & ~(grant_pulse & (tag_count_q == 2'd1))) ? tag_tail_q : grant_tag;
  end

  always_ff @(posedge tail_clk) begin
    tag_tail_q <= grant_tag;
  end

  logic        word_valid;
  logic        word_exists;
  logic [63:0] word;

  assign word_exists = field_exists_q[word_rank];
  assign word_valid  = word_exists & range_ok_q
                     & ($signed(clamp_q) >= $signed(cfg_vel_min))
                     & ($signed(clamp_q) <= $signed(cfg_vel_max));

  assign word = {2'b00,
                 word_exists ? field_u_q[word_rank] : 2'b00,
                 tag_head_q,
                 word_valid,
                 word_rank,
                 channel_q,
                 word_exists ? field_score_q[word_rank] : 16'hFFFF,
                 word_exists ? clamp_q : 16'h0000,
                 word_exists ? range_q : 16'h0000};

  logic        word_clk;
  logic [63:0] word_q;
  logic        write_q;

  pallene_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (velocity_step),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= velocity_step;
    end
  end

  // Rank 0's word enters the queue before rank 1's window test, so only rank
  // 1's word takes the tie here. The scores and rank 0's valid bit are
  // compared as rank 1's word is loaded, and rank 1's valid bit joins them
  // from word_q. The egress shows rank 0's word with rank 1's flag.
  logic tie_ready_q;
  logic tie;

  always_ff @(posedge clk) begin
    tie_ready_q <= velocity_step & word_rank & word_q[55]
             & (field_score_q[0] == field_score_q[1]);
  end

  assign tie = tie_ready_q & word_q[55];

  assign queue_write   = write_q;
  assign queue_data    = {word_q[63], word_q[62] | tie, word_q[61:0]};
  assign pixel_written = write_q & word_q[54];

endmodule
