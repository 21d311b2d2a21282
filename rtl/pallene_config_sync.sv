// ------------------------------------------------------------------
// pallene_config_sync.sv
// Core side of the commit handshake, shadow registers
// ------------------------------------------------------------------

module pallene_config_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        commit_request,
  output logic        commit_ack,
  input  logic        idle,
  output logic        hold,
  output logic        flags_clear,
  output logic        copy_load,

  input  logic        transfer_enable,
  input  logic [17:0] transfer_k_a,
  input  logic [17:0] transfer_k_b,
  input  logic [15:0] transfer_k_0,
  input  logic [15:0] transfer_dist_window,
  input  logic [7:0]  transfer_weight,
  input  logic [17:0] transfer_k_ra,
  input  logic [17:0] transfer_k_rb,
  input  logic [17:0] transfer_k_va,
  input  logic [17:0] transfer_k_vb,
  input  logic [15:0] transfer_range_min,
  input  logic [15:0] transfer_range_max,
  input  logic [15:0] transfer_vel_min,
  input  logic [15:0] transfer_vel_max,
  input  logic        transfer_clear_flags,

  output logic        cfg_enable,
  output logic [17:0] cfg_k_a,
  output logic [17:0] cfg_k_b,
  output logic [15:0] cfg_k_0,
  output logic [15:0] cfg_dist_window,
  output logic [7:0]  cfg_weight,
  output logic [17:0] cfg_k_ra,
  output logic [17:0] cfg_k_rb,
  output logic [17:0] cfg_k_va,
  output logic [17:0] cfg_k_vb,
  output logic [15:0] cfg_range_min,
  output logic [15:0] cfg_range_max,
  output logic [15:0] cfg_vel_min,
  output logic [15:0] cfg_vel_max
);

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  logic request_sync;
  logic ack_q;
  logic pending;
  logic load;
  logic [2:0] load_q;

  pallene_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request_sync)
  );

  // After its reset the core waits 31 cycles before it loads, so that an
  // APB reset that overlaps the core reset has dropped the request by then.
  // The APB side clears req 3 clk_apb edges after its pin falls, and the
  // request synchronizer takes 2 more clk_core edges, at most 17 ns in all.
  logic [4:0] settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= 5'd31;
    end else if (settle_q != 5'd0) begin
      settle_q <= settle_q - 5'd1;
    end
  end

  // Until the APB side's first reset, the request flop holds its power-up
  // value. So the core loads only a request that rose after it has seen the
  // request low since its own reset. A request already high then is
  // acknowledged without a load.
  logic armed_q;
  logic answer;
  logic discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
    end else if (~request_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign pending = request_sync & ~ack_q;
  assign answer  = pending & (settle_q == 5'd0);
  assign load    = answer & armed_q & idle;
  assign discard = answer & ~armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q  <= 1'b0;
      load_q <= '0;
    end else begin
      if (load | discard) begin
        ack_q <= 1'b1;
      end else if (~request_sync) begin
        ack_q <= 1'b0;
      end
      load_q <= {load_q[1:0], load};
    end
  end

  assign commit_ack = ack_q;
  assign hold       = pending;

  // Behind the shadow the copies are up to three registers deep (broadcast,
  // lane, lane weight rows), so their gates stay open for the three cycles
  // after a load.
  assign copy_load = |load_q;

  // ------------------------------------------------------------------
  // Shadow registers
  // ------------------------------------------------------------------

  // The transfer set is stable while the request is high, so it is taken
  // here without a synchronizer, under the synchronized request.
  logic         shadow_clk;
  logic [213:0] shadow_q;

  pallene_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_q <= '0;
    end else begin
      shadow_q <= {transfer_clear_flags,
                   transfer_vel_max,
                   transfer_vel_min,
                   transfer_range_max,
                   transfer_range_min,
                   transfer_k_vb,
                   transfer_k_va,
                   transfer_k_rb,
                   transfer_k_ra,
                   transfer_weight,
                   transfer_dist_window,
                   transfer_k_0,
                   transfer_k_b,
                   transfer_k_a,
                   transfer_enable};
    end
  end

  logic clear_flags;

  assign {clear_flags,
          cfg_vel_max,
          cfg_vel_min,
          cfg_range_max,
          cfg_range_min,
          cfg_k_vb,
          cfg_k_va,
          cfg_k_rb,
          cfg_k_ra,
          cfg_weight,
          cfg_dist_window,
          cfg_k_0,
          cfg_k_b,
          cfg_k_a,
          cfg_enable} = shadow_q;

  // sticky flags clear in the cycle after the load
  assign flags_clear = load_q[0] & clear_flags;

endmodule
