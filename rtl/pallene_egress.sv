// ------------------------------------------------------------------
// pallene_egress.sv
// Result queue and egress output skid buffer
// ------------------------------------------------------------------

module pallene_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        queue_write,
  input  logic [63:0] queue_data,
  output logic        word_read,

  output logic [63:0] m_tdata,
  output logic        m_tlast,
  output logic        m_tvalid,
  input  logic        m_tready
);

  // ------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------

  logic [6:0]  write_pointer_q;
  logic [6:0]  read_pointer_q;
  logic [7:0]  count_q;
  logic        pending_q;
  logic        out_valid_q;
  logic        skid_valid_q;
  logic        read_issue;
  logic [63:0] read_data;

  // A read is issued from registered state alone, and only when the
  // output stage has room for it whatever TREADY does.
  assign read_issue = ~queue_write & (count_q != 8'd0)
                    & ({1'b0, out_valid_q} + {1'b0, skid_valid_q} + {1'b0, pending_q} < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= 7'd0;
      read_pointer_q  <= 7'd0;
      count_q         <= 8'd0;
      pending_q       <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer_q <= write_pointer_q + 7'd1;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
      count_q   <= count_q + {7'd0, queue_write} - {7'd0, read_issue};
      pending_q <= read_issue;
    end
  end

  pallene_queue_ram u_queue (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (queue_write),
    .write_address (write_pointer_q),
    .write_data    (queue_data),
    .read_enable   (read_issue),
    .read_address  (read_pointer_q),
    .read_data     (read_data)
  );

  assign word_read = pending_q;

  // ------------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------------

  // TREADY from the pin drives both load enables in the cycle of the
  // transfer, so a word is never shown twice. A rank 0 word waits in the
  // output register, not offered, until its rank 1 word is in the skid
  // register, and takes the TIE flag from it.
  logic        shown;
  logic        load_out;
  logic        load_skid;
  logic        out_clk;
  logic        skid_clk;
  logic [63:0] skid_data_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [63:0] next_word;

  assign shown     = out_valid_q & (out_last_q | skid_valid_q);
  assign load_out  = ~out_valid_q | (shown & m_tready);
  assign load_skid = pending_q & ~load_out;
  assign next_word = skid_valid_q ? skid_data_q : read_data;

  pallene_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  pallene_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= next_word;
  end

  // TLAST is reset and loads only a real word, so no control output is
  // unknown after reset
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= next_word[54] & (skid_valid_q | pending_q);
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q  <= skid_valid_q | pending_q;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | pending_q;
    end
  end

  assign m_tdata  = {out_data_q[63], out_data_q[62] | (skid_data_q[62] & ~out_last_q), out_data_q[61:0]};
  assign m_tlast  = out_last_q;
  assign m_tvalid = shown;

endmodule
