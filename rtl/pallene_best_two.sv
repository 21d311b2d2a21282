// ------------------------------------------------------------------
// pallene_best_two.sv
// Two lowest scores of each pixel
// ------------------------------------------------------------------

module pallene_best_two #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_active,
  input  logic [LANES-1:0]       lane_first,
  input  logic [LANES-1:0]       lane_last,
  input  logic [LANES-1:0][pallene_pkg::ACCEPT_COPIES-1:0] lane_accept,
  input  logic [LANES-1:0][15:0] lane_score,
  input  logic [LANES-1:0][1:0]  lane_u,
  input  logic [LANES-1:0][15:0] lane_a_bin,
  input  logic [LANES-1:0][15:0] lane_b_bin,

  output logic                   result_valid,
  output logic [1:0]             result_exists,
  output logic [1:0][15:0]       result_score,
  output logic [1:0][1:0]        result_u,
  output logic [1:0][15:0]       result_a_bin,
  output logic [1:0][15:0]       result_b_bin
);

  typedef struct packed {
    logic        valid;
    logic [15:0] score;
    logic [1:0]  u;
    logic [15:0] a_bin;
    logic [15:0] b_bin;
  } candidate_t;

  // element 0 ranks before element 1
  typedef candidate_t [1:0] pair_t;

  // ------------------------------------------------------------------
  // Merge
  // ------------------------------------------------------------------

  // Pairing n = t * LANES + l grows with the lane index and with the cycle,
  // so every candidate of the early pair has a lower n than every candidate
  // of the late pair. An equal score therefore goes to the early one, and
  // the index itself never has to be compared.
  function automatic logic beats(input candidate_t early, input candidate_t late);
    return early.valid & (~late.valid | (early.score <= late.score));
  endfunction

  function automatic pair_t merge(input pair_t early, input pair_t late);
    pair_t result;
    if (beats(early[0], late[0])) begin
      result[0] = early[0];
      result[1] = beats(early[1], late[0]) ? early[1] : late[0];
    end else begin
      result[0] = late[0];
      result[1] = beats(early[0], late[1]) ? early[0] : late[1];
    end
    return result;
  endfunction

  // Merge of two lanes' single candidates, the same as merge() with empty
  // second places. The early candidate ranks second only where it is valid.
  // Each group of its bits is gated by a copy of its accept register (keep),
  // which equals early.valid, so that no copy drives more than a group.
  localparam int DATA_BITS = $bits(candidate_t) - 1;
  localparam int GROUPS    = pallene_pkg::ACCEPT_COPIES - 1;

  function automatic pair_t merge_lanes(input candidate_t early, input logic [GROUPS-1:0] keep,
                                        input candidate_t late);
    pair_t                result;
    logic [DATA_BITS-1:0] data;
    data = early[DATA_BITS-1:0];
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      data[bit_index] = data[bit_index] & keep[bit_index / pallene_pkg::ACCEPT_GROUP_BITS];
    end
    if (beats(early, late)) begin
      result[0] = early;
      result[1] = late;
    end else begin
      result[0] = late;
      result[1] = {early.valid, data};
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Merge tree over the lanes
  // ------------------------------------------------------------------

  function automatic int nodes_at(input int level);
    int nodes;
    nodes = LANES;
    for (int index = 0; index < level; index++) begin
      nodes = (nodes + 1) / 2;
    end
    return nodes;
  endfunction

  function automatic int depth_for(input int lanes);
    int depth;
    depth = 0;
    while (lanes > 1) begin
      lanes = (lanes + 1) / 2;
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int DEPTH = depth_for(LANES);

  pair_t leaf [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      leaf[l][0].valid = lane_accept[l][0];
      leaf[l][0].score = lane_score[l];
      leaf[l][0].u     = lane_u[l];
      leaf[l][0].a_bin = lane_a_bin[l];
      leaf[l][0].b_bin = lane_b_bin[l];
      leaf[l][1]       = '0;
    end
  end

  pair_t            level_q [1:DEPTH][LANES];
  logic [DEPTH:1]   active_q;
  logic [DEPTH:1]   first_q;
  logic [DEPTH:1]   last_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (2 * j + 1 < LANES) begin
        level_q[1][j] <= merge_lanes(leaf[2*j][0], lane_accept[2*j][GROUPS:1], leaf[2*j+1][0]);
      end else if (2 * j < LANES) begin
        level_q[1][j] <= leaf[2*j];
      end else begin
        level_q[1][j] <= '0;
      end
    end
    for (int level = 2; level <= DEPTH; level++) begin
      for (int j = 0; j < LANES; j++) begin
        if (2 * j + 1 < nodes_at(level - 1)) begin
          level_q[level][j] <= merge(level_q[level-1][2*j], level_q[level-1][2*j+1]);
        end else if (2 * j < nodes_at(level - 1)) begin
          level_q[level][j] <= level_q[level-1][2*j];
        end else begin
          level_q[level][j] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= '0;
      first_q  <= '0;
      last_q   <= '0;
    end else begin
      active_q <= {active_q[DEPTH-1:1], lane_active[0]};
      first_q  <= {first_q[DEPTH-1:1], lane_first[0]};
      last_q   <= {last_q[DEPTH-1:1], lane_last[0]};
    end
  end

  // ------------------------------------------------------------------
  // Running best two of the pixel
  // ------------------------------------------------------------------

  pair_t cycle_best;
  pair_t merged;
  pair_t running_q;
  pair_t result_q;
  logic  done;
  logic  running_clk;
  logic  result_clk;
  logic  result_valid_q;

  assign cycle_best = level_q[DEPTH][0];
  assign merged     = first_q[DEPTH] ? cycle_best : merge(running_q, cycle_best);
  assign done       = active_q[DEPTH] & last_q[DEPTH];

  pallene_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (active_q[DEPTH]),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  pallene_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (done),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge running_clk) begin
    running_q <= merged;
  end

  always_ff @(posedge result_clk) begin
    result_q <= merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= done;
    end
  end

  assign result_valid = result_valid_q;

  always_comb begin
    for (int rank = 0; rank < 2; rank++) begin
      result_exists[rank] = result_q[rank].valid;
      result_score[rank]  = result_q[rank].score;
      result_u[rank]      = result_q[rank].u;
      result_a_bin[rank]  = result_q[rank].a_bin;
      result_b_bin[rank]  = result_q[rank].b_bin;
    end
  end

endmodule
