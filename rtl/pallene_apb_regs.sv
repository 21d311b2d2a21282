// ------------------------------------------------------------------
// pallene_apb_regs.sv
// APB register file and commit request
// ------------------------------------------------------------------

module pallene_apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        commit_request,
  input  logic        commit_ack,
  input  logic        core_enable,
  input  logic [12:0] core_flags,

  output logic        transfer_enable,
  output logic [17:0] transfer_k_a,
  output logic [17:0] transfer_k_b,
  output logic [15:0] transfer_k_0,
  output logic [15:0] transfer_dist_window,
  output logic [7:0]  transfer_weight,
  output logic [17:0] transfer_k_ra,
  output logic [17:0] transfer_k_rb,
  output logic [17:0] transfer_k_va,
  output logic [17:0] transfer_k_vb,
  output logic [15:0] transfer_range_min,
  output logic [15:0] transfer_range_max,
  output logic [15:0] transfer_vel_min,
  output logic [15:0] transfer_vel_max,
  output logic        transfer_clear_flags
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  // word addresses
  localparam logic [9:0] ID_INDEX     = 10'd0;
  localparam logic [9:0] CTRL_INDEX   = 10'd1;
  localparam logic [9:0] COMMIT_INDEX = 10'd2;
  localparam logic [9:0] STATUS_INDEX = 10'd3;
  localparam logic [9:0] FLAGS_INDEX  = 10'd4;
  localparam logic [9:0] FIRST_FIELD  = 10'd8;
  localparam logic [9:0] LAST_FIELD   = 10'd20;

  localparam logic [31:0] ID_VALUE    = 32'h5256_0002;

  // visible registers: CTRL, then K_A to VEL_MAX at word 8 onwards
  localparam int VISIBLE = 14;
  localparam int WIDTHS [VISIBLE] = '{1, 18, 18, 16, 16, 8, 18, 18, 18, 18, 16, 16, 16, 16};

  function automatic logic [9:0] index_of(input int register);
    return (register == 0) ? CTRL_INDEX : 10'(register + 7);
  endfunction

  // ------------------------------------------------------------------
  // Crossings from the core
  // ------------------------------------------------------------------

  logic        ack_sync;
  logic [13:0] status_sync;

  pallene_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (commit_ack),
    .q   (ack_sync)
  );

  pallene_sync #(.WIDTH(14)) u_status_sync (
    .clk (clk),
    .d   ({core_enable, core_flags}),
    .q   (status_sync)
  );

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------

  logic [9:0] index;
  logic       mapped;
  logic       setup;
  logic       access;
  logic       busy;
  logic       request_q;
  logic       error_q;

  assign index  = paddr[11:2];
  assign mapped = (index <= FLAGS_INDEX) | ((index >= FIRST_FIELD) & (index <= LAST_FIELD));
  assign setup  = psel & ~penable;
  assign access = psel & penable;
  assign busy   = request_q | ack_sync;

  // A write takes effect in the access phase unless the setup phase
  // answered with an error.
  logic write_access;

  assign write_access = access & pwrite & ~error_q;

  // ------------------------------------------------------------------
  // Visible registers
  // ------------------------------------------------------------------

  logic [VISIBLE-1:0][31:0] visible;

  for (genvar register = 0; register < VISIBLE; register++) begin : g_visible
    localparam int WIDTH = WIDTHS[register];

    logic             register_clk;
    logic [WIDTH-1:0] value_q;
    logic [WIDTH-1:0] merged;

    pallene_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_access & (index == index_of(register))),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    // byte strobes
    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        merged[bit_index] = pstrb[bit_index / 8] ? pwdata[bit_index] : value_q[bit_index];
      end
    end

    always_ff @(posedge register_clk) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= merged;
      end
    end

    assign visible[register] = 32'(value_q);
  end

  // ------------------------------------------------------------------
  // Read data and error, registered in the setup phase
  // ------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (index)
      ID_INDEX:     read_value = ID_VALUE;
      CTRL_INDEX:   read_value = visible[0];
      STATUS_INDEX: read_value = {30'd0, status_sync[13], busy};
      FLAGS_INDEX:  read_value = {19'd0, status_sync[12:0]};
      default: begin
        for (int register = 1; register < VISIBLE; register++) begin
          if (index == index_of(register)) begin
            read_value = visible[register];
          end
        end
      end
    endcase
  end

  logic        response_clk;
  logic [31:0] read_data_q;
  logic        ready_q;

  pallene_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (setup),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // The error flag resets to 1. An access held open across a reset then
  // completes with PSLVERR after it and writes nothing, since its setup
  // phase came before the reset.
  always_ff @(posedge response_clk) begin
    if (rst) begin
      read_data_q <= 32'd0;
      error_q     <= 1'b1;
    end else begin
      read_data_q <= pwrite ? 32'd0 : read_value;
      error_q     <= ~mapped | (pwrite & (index == COMMIT_INDEX) & busy);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign prdata  = read_data_q;
  assign pslverr = error_q & ready_q;
  // PREADY is already low at the edge at which rst clears the registers.
  assign pready  = ready_q & ~rst_port;

  // ------------------------------------------------------------------
  // Commit
  // ------------------------------------------------------------------

  logic commit_accept;

  assign commit_accept = write_access & (index == COMMIT_INDEX) & pstrb[0] & pwdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else if (commit_accept) begin
      request_q <= 1'b1;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  assign commit_request = request_q;

  // The transfer set has no reset and its gate no reset term, so an APB
  // reset can never change what the core may be loading.
  logic         transfer_clk;
  logic [213:0] transfer_q;

  pallene_clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    (commit_accept),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_q <= {pwdata[1],
                   visible[13][15:0],
                   visible[12][15:0],
                   visible[11][15:0],
                   visible[10][15:0],
                   visible[9][17:0],
                   visible[8][17:0],
                   visible[7][17:0],
                   visible[6][17:0],
                   visible[5][7:0],
                   visible[4][15:0],
                   visible[3][15:0],
                   visible[2][17:0],
                   visible[1][17:0],
                   visible[0][0]};
  end

  assign {transfer_clear_flags,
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
          transfer_enable} = transfer_q;

endmodule
