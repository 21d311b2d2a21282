// ------------------------------------------------------------------
// pallene_broadcast.sv
// Pairing sequence, shared A term, per-lane operand copies
// ------------------------------------------------------------------

module pallene_broadcast
  import pallene_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         read_issue,
  input  logic [2:0][231:0]            pixel_word,

  input  logic [17:0]                  cfg_k_a,
  input  logic [15:0]                  cfg_k_0,
  input  logic [17:0]                  cfg_k_b,
  input  logic [15:0]                  cfg_dist_window,
  input  logic [7:0]                   cfg_weight,
  input  logic                         copy_load,

  output logic [LANES-1:0]             lane_active,
  output logic [LANES-1:0]             lane_first,
  output logic [LANES-1:0]             lane_last,
  output logic [LANES-1:0]             lane_pair,
  output logic [LANES-1:0][15:0]       lane_a_term,
  output logic [LANES-1:0][15:0]       lane_a_bin,
  output logic [LANES-1:0][15:0]       lane_b_bin,
  output logic [LANES-1:0][11:0]       lane_mag_a,
  output logic [LANES-1:0][11:0]       lane_mis_ab,
  output logic [LANES-1:0][7:0][15:0]  lane_c_bin,
  output logic [LANES-1:0][7:0][11:0]  lane_c_mag,
  output logic [LANES-1:0][7:0]        lane_c_valid,
  output logic [LANES-1:0][17:0]       lane_k_b,
  output logic [LANES-1:0][15:0]       lane_dist_window,
  output logic [LANES-1:0][7:0]        lane_weight
);

  localparam int PIXEL_CYCLES = pixel_cycles(LANES);

  // The lanes of one cycle span one A slot when LANES divides 8, else two.
  localparam int MULTIPLIERS  = (PEAKS % LANES == 0) ? 1 : 2;

  // ------------------------------------------------------------------
  // Pixel fields
  // ------------------------------------------------------------------

  logic [2:0][7:0][15:0] slot_bin;
  logic [2:0][7:0][11:0] slot_mag;
  logic [2:0][7:0]       slot_valid;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 8; k++) begin
        slot_bin[s][k] = pixel_word[s][28*k +: 16];
        slot_mag[s][k] = pixel_word[s][28*k+16 +: 12];
      end
      slot_valid[s] = pixel_word[s][231:224];
    end
  end

  // ------------------------------------------------------------------
  // Start copies
  // ------------------------------------------------------------------

  // One start flop per lane and per multiplier, high in the load cycle,
  // so no sequencer flop drives more than one lane.
  logic [LANES-1:0]       lane_start_q;
  logic [MULTIPLIERS-1:0] mul_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_start_q <= '0;
      mul_start_q  <= '0;
    end else begin
      lane_start_q <= {LANES{read_issue}};
      mul_start_q  <= {MULTIPLIERS{read_issue}};
    end
  end

  // ------------------------------------------------------------------
  // Shared A term
  // ------------------------------------------------------------------

  localparam int ROWS = 17;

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

  logic [MULTIPLIERS-1:0][15:0] mul_a_term;
  logic [MULTIPLIERS-1:0][15:0] mul_a_bin_q;
  logic [MULTIPLIERS-1:0][11:0] mul_a_mag_q;
  logic [MULTIPLIERS-1:0]       mul_a_valid;

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_mul

    // A slot sequence
    logic [3:0]      t_q;
    logic [3:0]      t_next;
    logic [3:0]      slot_next;
    logic [2:0][7:0] select_q;

    assign t_next    = mul_start_q[m] ? 4'd0 : t_q + 4'd1;
    assign slot_next = 4'((7'(t_next) * 7'(LANES)) >> 3) + 4'(m);

    always_ff @(posedge clk) begin
      t_q <= t_next;
      for (int copy = 0; copy < 3; copy++) begin
        select_q[copy] <= slot_next[3] ? 8'd0 : 8'd1 << slot_next[2:0];
      end
    end

    // coefficient copies, each feeding eight rows
    logic             coefficient_clk;
    logic [1:0][17:0] k_a_q;
    logic [15:0]      k_0_q;

    pallene_clock_gate u_coefficient_gate (
      .clk       (clk),
      .enable    (copy_load),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      k_a_q <= {2{cfg_k_a}};
      k_0_q <= cfg_k_0;
    end

    // A select, one select copy per field group
    logic [15:0] a_bin;
    logic [11:0] a_mag;
    logic        a_valid;

    always_comb begin
      a_bin   = '0;
      a_mag   = '0;
      a_valid = 1'b0;
      for (int k = 0; k < 8; k++) begin
        a_bin[7:0]  = a_bin[7:0]  | ({8{select_q[0][k]}} & slot_bin[0][k][7:0]);
        a_bin[15:8] = a_bin[15:8] | ({8{select_q[1][k]}} & slot_bin[0][k][15:8]);
        a_mag       = a_mag       | ({12{select_q[2][k]}} & slot_mag[0][k]);
        a_valid     = a_valid     | (select_q[2][k] & slot_valid[0][k]);
      end
    end

    assign mul_a_valid[m] = a_valid;

    // Partial products of K_A * f_A, with the rounding constant and K_0
    // as one more row, reduced to carry-save. Only the low 32 bits are
    // kept, because the A term wraps.
    logic [31:0] tree [LEVELS+1][ROWS];

    always_comb begin
      for (int level = 0; level <= LEVELS; level++) begin
        for (int row = 0; row < ROWS; row++) begin
          tree[level][row] = '0;
        end
      end

      for (int row = 0; row < 16; row++) begin
        tree[0][row] = a_bin[row] ? (32'(signed'(k_a_q[row / 8])) << row) : 32'd0;
      end
      tree[0][16] = {k_0_q, 16'h8000};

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

    logic [31:0] sum_q;
    logic [31:0] carry_q;

    always_ff @(posedge clk) begin
      sum_q          <= tree[LEVELS][0];
      carry_q        <= tree[LEVELS][1];
      mul_a_bin_q[m] <= a_bin;
      mul_a_mag_q[m] <= a_mag;
    end

    // final add
    logic [31:0] total;

    assign total         = sum_q + carry_q;
    assign mul_a_term[m] = total[31:16];
  end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // pairing sequence
    logic [3:0]      t_q;
    logic            active_q;
    logic            first_q;
    logic            last_q;
    logic            in_range_q;
    logic [2:0][7:0] select_q;

    logic [3:0]      t_next;
    logic            active_next;
    logic [6:0]      pairing_next;

    assign t_next       = lane_start_q[l] ? 4'd0 : t_q + 4'd1;
    assign active_next  = lane_start_q[l] | (active_q & ~last_q);
    assign pairing_next = 7'(t_next) * 7'(LANES) + 7'(l);

    always_ff @(posedge clk) begin
      if (rst) begin
        active_q <= 1'b0;
        first_q  <= 1'b0;
        last_q   <= 1'b0;
      end else begin
        active_q <= active_next;
        first_q  <= lane_start_q[l];
        last_q   <= active_next & (t_next == 4'(PIXEL_CYCLES - 1));
      end
    end

    // pairing n takes B slot n mod 8
    always_ff @(posedge clk) begin
      t_q        <= t_next;
      in_range_q <= pairing_next < 7'(PAIRINGS);
      for (int copy = 0; copy < 3; copy++) begin
        select_q[copy] <= 8'd1 << pairing_next[2:0];
      end
    end

    // B select
    logic [15:0] b_bin;
    logic [11:0] b_mag;
    logic        b_valid;
    logic        a_valid;

    always_comb begin
      b_bin   = '0;
      b_mag   = '0;
      b_valid = 1'b0;
      for (int k = 0; k < 8; k++) begin
        b_bin[7:0]  = b_bin[7:0]  | ({8{select_q[0][k]}} & slot_bin[1][k][7:0]);
        b_bin[15:8] = b_bin[15:8] | ({8{select_q[1][k]}} & slot_bin[1][k][15:8]);
        b_mag       = b_mag       | ({12{select_q[2][k]}} & slot_mag[1][k]);
        b_valid     = b_valid     | (select_q[2][k] & slot_valid[1][k]);
      end
    end

    logic upper_q;

    if (MULTIPLIERS == 2 && l > 0) begin : g_upper
      // The second multiplier's A slot, once n mod 8 has wrapped below
      // the lane index.
      always_ff @(posedge clk) begin
        upper_q <= pairing_next[2:0] < 3'(l);
      end
    end else begin : g_lower
      assign upper_q = 1'b0;
    end

    assign a_valid = upper_q ? mul_a_valid[MULTIPLIERS-1] : mul_a_valid[0];

    // stage 1 registers
    logic        active_1_q;
    logic        first_1_q;
    logic        last_1_q;
    logic        pair_1_q;
    logic [15:0] b_bin_1_q;
    logic [11:0] b_mag_1_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        active_1_q <= 1'b0;
        first_1_q  <= 1'b0;
        last_1_q   <= 1'b0;
      end else begin
        active_1_q <= active_q;
        first_1_q  <= first_q;
        last_1_q   <= last_q;
      end
    end

    always_ff @(posedge clk) begin
      pair_1_q  <= in_range_q & a_valid & b_valid;
      b_bin_1_q <= b_bin;
      b_mag_1_q <= b_mag;
    end

    // A operands of this lane's multiplier
    logic [15:0] a_term;
    logic [15:0] a_bin;
    logic [11:0] a_mag;

    if (MULTIPLIERS == 2) begin : g_pick_two
      // one select copy per field group
      logic [4:0] upper_1_q;

      always_ff @(posedge clk) begin
        upper_1_q <= {5{upper_q}};
      end

      assign a_term[7:0]  = upper_1_q[0] ? mul_a_term[1][7:0]   : mul_a_term[0][7:0];
      assign a_term[15:8] = upper_1_q[1] ? mul_a_term[1][15:8]  : mul_a_term[0][15:8];
      assign a_bin[7:0]   = upper_1_q[2] ? mul_a_bin_q[1][7:0]  : mul_a_bin_q[0][7:0];
      assign a_bin[15:8]  = upper_1_q[3] ? mul_a_bin_q[1][15:8] : mul_a_bin_q[0][15:8];
      assign a_mag        = upper_1_q[4] ? mul_a_mag_q[1]       : mul_a_mag_q[0];
    end else begin : g_pick_one
      assign a_term = mul_a_term[0];
      assign a_bin  = mul_a_bin_q[0];
      assign a_mag  = mul_a_mag_q[0];
    end

    // magnitude difference
    logic [12:0] mag_difference;
    logic [11:0] mis_ab;

    assign mag_difference = {1'b0, a_mag} - {1'b0, b_mag_1_q};
    assign mis_ab         = mag_difference[12] ? (b_mag_1_q - a_mag) : mag_difference[11:0];

    // lane input registers
    logic        active_2_q;
    logic        first_2_q;
    logic        last_2_q;
    logic        pair_2_q;
    logic [15:0] a_term_2_q;
    logic [15:0] a_bin_2_q;
    logic [15:0] b_bin_2_q;
    logic [11:0] mag_a_2_q;
    logic [11:0] mis_ab_2_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        active_2_q <= 1'b0;
        first_2_q  <= 1'b0;
        last_2_q   <= 1'b0;
      end else begin
        active_2_q <= active_1_q;
        first_2_q  <= first_1_q;
        last_2_q   <= last_1_q;
      end
    end

    always_ff @(posedge clk) begin
      pair_2_q <= pair_1_q;
    end

    // operands of a pairing that exists
    logic operand_clk;

    pallene_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (active_1_q & pair_1_q),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      a_term_2_q <= a_term;
      a_bin_2_q  <= a_bin;
      b_bin_2_q  <= b_bin_1_q;
      mag_a_2_q  <= a_mag;
      mis_ab_2_q <= mis_ab;
    end

    // C copies, loaded as the pixel's first pairing reaches the lane
    logic            copy_clk;
    logic [7:0][15:0] c_bin_q;
    logic [7:0][11:0] c_mag_q;
    logic [7:0]       c_valid_q;

    pallene_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (first_1_q),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      c_bin_q   <= slot_bin[2];
      c_mag_q   <= slot_mag[2];
      c_valid_q <= slot_valid[2];
    end

    // configuration copies
    logic        config_clk;
    logic [17:0] k_b_q;
    logic [15:0] dist_window_q;
    logic [7:0]  weight_q;

    pallene_clock_gate u_config_gate (
      .clk       (clk),
      .enable    (copy_load),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
      k_b_q         <= cfg_k_b;
      dist_window_q <= cfg_dist_window;
      weight_q      <= cfg_weight;
    end

    assign lane_active[l]      = active_2_q;
    assign lane_first[l]       = first_2_q;
    assign lane_last[l]        = last_2_q;
    assign lane_pair[l]        = pair_2_q;
    assign lane_a_term[l]      = a_term_2_q;
    assign lane_a_bin[l]       = a_bin_2_q;
    assign lane_b_bin[l]       = b_bin_2_q;
    assign lane_mag_a[l]       = mag_a_2_q;
    assign lane_mis_ab[l]      = mis_ab_2_q;
    assign lane_c_bin[l]       = c_bin_q;
    assign lane_c_mag[l]       = c_mag_q;
    assign lane_c_valid[l]     = c_valid_q;
    assign lane_k_b[l]         = k_b_q;
    assign lane_dist_window[l] = dist_window_q;
    assign lane_weight[l]      = weight_q;
  end

endmodule
