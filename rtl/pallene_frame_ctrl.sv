// ------------------------------------------------------------------
// pallene_frame_ctrl.sv
// Bank ownership, frame tags and frame grant
// ------------------------------------------------------------------

module pallene_frame_ctrl (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [2:0]      open_pulse,
  input  logic [2:0]      open_bank,
  input  logic [2:0][3:0] open_tag,
  input  logic [2:0]      close_pulse,
  input  logic [2:0]      close_bank,
  output logic [2:0][1:0] bank_empty,

  input  logic            enable,
  input  logic            hold,
  input  logic            frame_done,
  output logic            frame_active,
  output logic            grant_pulse,
  output logic [3:0]      grant_tag,
  output logic [2:0]      read_bank,

  input  logic            flags_clear,
  output logic            tag_mismatch
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  logic [2:0][1:0][1:0] state_q;
  logic [2:0][1:0][3:0] tag_q;
  logic [2:0]           read_bank_q;
  logic                 frame_active_q;

  // ------------------------------------------------------------------
  // Banks under the read pointers
  // ------------------------------------------------------------------

  logic [2:0]      head_full;
  logic [2:0][3:0] head_tag;
  logic            all_full;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      head_full[s] = state_q[s][read_bank_q[s]] == FULL;
      head_tag[s]  = tag_q[s][read_bank_q[s]];
    end
  end

  assign all_full = &head_full & ~frame_active_q;

  // ------------------------------------------------------------------
  // Tag compare
  // ------------------------------------------------------------------

  // older[i][j]: tag i is 1 to 7 frames behind tag j
  logic [2:0][2:0] older;
  logic [2:0]      discard_older;
  logic            tags_equal;
  logic            grant;
  logic [2:0]      discard;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        logic [3:0] distance;
        distance    = head_tag[j] - head_tag[i];
        older[i][j] = (distance != 4'd0) & ~distance[3];
      end
      discard_older[i] = |older[i];
    end
  end

  assign tags_equal = (head_tag[0] == head_tag[1]) & (head_tag[1] == head_tag[2]);
  assign grant      = all_full & tags_equal & enable & ~hold;

  // Tags eight apart: none is older, so all three go.
  assign discard = (all_full & ~tags_equal) ? ((|discard_older) ? discard_older : 3'b111) : 3'b000;

  // ------------------------------------------------------------------
  // Bank states and read pointers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= '0;
      read_bank_q    <= 3'd0;
      frame_active_q <= 1'b0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (open_pulse[s]) begin
          state_q[s][open_bank[s]] <= FILLING;
        end
        if (close_pulse[s]) begin
          state_q[s][close_bank[s]] <= FULL;
        end
        if (discard[s] | frame_done) begin
          state_q[s][read_bank_q[s]] <= EMPTY;
          read_bank_q[s]             <= ~read_bank_q[s];
        end
      end
      if (grant) begin
        frame_active_q <= 1'b1;
      end else if (frame_done) begin
        frame_active_q <= 1'b0;
      end
    end
  end

  // tags, loaded as each bank opens
  for (genvar s = 0; s < 3; s++) begin : g_slope
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic       tag_clk;
      logic [3:0] value_q;

      pallene_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (open_pulse[s] & (open_bank[s] == 1'(b))),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        value_q <= open_tag[s];
      end

      assign tag_q[s][b] = value_q;
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 2; b++) begin
        bank_empty[s][b] = state_q[s][b] == EMPTY;
      end
    end
  end

  // ------------------------------------------------------------------
  // Grant
  // ------------------------------------------------------------------

  logic       grant_q;
  logic [3:0] grant_tag_q;
  logic       mismatch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q    <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      grant_q    <= grant;
      mismatch_q <= (mismatch_q & ~flags_clear) | (|discard);
    end
  end

  always_ff @(posedge clk) begin
    grant_tag_q <= head_tag[0];
  end

  assign frame_active = frame_active_q;
  assign grant_pulse  = grant_q;
  assign grant_tag    = grant_tag_q;
  assign read_bank    = read_bank_q;
  assign tag_mismatch = mismatch_q;

endmodule
