// ------------------------------------------------------------------
// pallene_pixel_loader.sv
// Pixel admission, bank reads and pixel load registers
// ------------------------------------------------------------------

module pallene_pixel_loader
  import pallene_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 frame_active,
  input  logic                 grant_pulse,
  output logic                 frame_done,
  input  logic [2:0]           read_bank,

  output logic                 read_enable,
  output logic [5:0]           read_address,
  input  logic [2:0][1:0][255:0] bank_data,

  input  logic                 word_read,
  input  logic                 pixel_written,
  output logic                 idle,

  output logic [2:0][231:0]    pixel_word
);

  localparam int PIXEL_CYCLES = pixel_cycles(LANES);

  // ------------------------------------------------------------------
  // Admission
  // ------------------------------------------------------------------

  // Admission looks only at registered state: the pace counter, the credits
  // for the queue and the count of pixels issued in the frame.
  logic [6:0] issued_q;
  logic [4:0] pace_q;
  logic [7:0] credit_q;
  logic [3:0] in_flight_q;
  logic       admit;

  assign admit = frame_active & ~issued_q[6] & (pace_q == 5'd0) & (credit_q >= 8'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q    <= 7'd64;
      pace_q      <= 5'd0;
      credit_q    <= 8'(QUEUE_WORDS);
      in_flight_q <= 4'd0;
    end else begin
      if (grant_pulse) begin
        issued_q <= 7'd0;
      end else if (admit) begin
        issued_q <= issued_q + 7'd1;
      end
      if (admit) begin
        pace_q <= 5'(PIXEL_CYCLES - 1);
      end else if (pace_q != 5'd0) begin
        pace_q <= pace_q - 5'd1;
      end
      credit_q    <= credit_q - (admit ? 8'd2 : 8'd0) + {7'd0, word_read};
      in_flight_q <= in_flight_q + {3'd0, admit} - {3'd0, pixel_written};
    end
  end

  assign idle = ~frame_active & (in_flight_q == 4'd0);

  // ------------------------------------------------------------------
  // Bank read
  // ------------------------------------------------------------------

  logic       read_q;
  logic [5:0] address_q;
  logic       capture_q;
  logic       capture_last_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q    <= 1'b0;
      capture_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      read_q    <= admit;
      capture_q <= read_q;
      done_q    <= capture_q & capture_last_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q      <= issued_q[5:0];
    capture_last_q <= address_q == 6'd63;
  end

  assign read_enable  = read_q;
  assign read_address = address_q;
  assign frame_done   = done_q;

  // ------------------------------------------------------------------
  // Pixel load registers
  // ------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_slope
    logic         load_clk;
    logic [231:0] word_q;

    pallene_clock_gate u_load_gate (
      .clk       (clk),
      .enable    (capture_q),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      word_q <= read_bank[s] ? bank_data[s][1][231:0] : bank_data[s][0][231:0];
    end

    assign pixel_word[s] = word_q;
  end

endmodule
