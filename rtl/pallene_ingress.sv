// ------------------------------------------------------------------
// pallene_ingress.sv
// Slope ingress: skid buffer, peak packer, bank writes
// ------------------------------------------------------------------

module pallene_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  input  logic [63:0]  s_tdata,
  input  logic [7:0]   s_tkeep,
  input  logic         s_tuser,
  input  logic         s_tlast,
  input  logic         s_tvalid,
  output logic         s_tready,

  input  logic [1:0]   bank_empty,
  output logic         open_pulse,
  output logic         open_bank,
  output logic [3:0]   open_tag,
  output logic         close_pulse,
  output logic         close_bank,

  output logic [1:0]   bank_write,
  output logic [5:0]   bank_address,
  output logic [255:0] bank_data,

  input  logic         flags_clear,
  output logic [3:0]   flags
);

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  // The port flops take the pins with no logic in front of them. A beat in
  // them is valid while it has been neither taken nor moved to the skid.
  // TREADY has a flop of its own. It is gated by the synchronized reset pin,
  // so that it is already low at the edge at which rst clears this stage.
  logic        ready_q;
  logic        port_ready_q;
  logic        input_clk;
  logic [63:0] input_data_q;
  logic [7:0]  input_keep_q;
  logic        input_user_q;
  logic        input_last_q;
  logic        input_valid_q;
  logic        input_fresh_q;

  pallene_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready_q),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q  <= s_tdata;
    input_keep_q  <= s_tkeep;
    input_user_q  <= s_tuser;
    input_last_q  <= s_tlast;
    input_valid_q <= s_tvalid;
  end

  assign s_tready = port_ready_q & ~rst_port;

  // ------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------

  logic        input_beat;
  logic        take;
  logic        move;
  logic        skid_clk;
  logic [63:0] skid_data_q;
  logic [7:0]  skid_keep_q;
  logic        skid_user_q;
  logic        skid_last_q;
  logic        skid_valid_q;
  logic        skid_valid_next;

  assign input_beat = input_valid_q & input_fresh_q;

  // TREADY high means the skid is empty, so the input beat is the head.
  assign move = input_beat & ready_q & ~take;

  pallene_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (move),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= input_data_q;
    skid_keep_q <= input_keep_q;
    skid_user_q <= input_user_q;
    skid_last_q <= input_last_q;
  end

  assign skid_valid_next = move | (skid_valid_q & ~take);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q  <= 1'b0;
      ready_q       <= 1'b0;
      port_ready_q  <= 1'b0;
      input_fresh_q <= 1'b0;
    end else begin
      skid_valid_q  <= skid_valid_next;
      ready_q       <= ~skid_valid_next;
      port_ready_q  <= ~skid_valid_next;
      input_fresh_q <= ready_q | (input_fresh_q & ~(take & ~skid_valid_q));
    end
  end

  // ------------------------------------------------------------------
  // Head beat
  // ------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_user;
  logic        head_last;

  assign head_valid = skid_valid_q | input_beat;
  assign head_data  = skid_valid_q ? skid_data_q : input_data_q;
  assign head_keep  = skid_valid_q ? skid_keep_q : input_keep_q;
  assign head_user  = skid_valid_q ? skid_user_q : input_user_q;
  assign head_last  = skid_valid_q ? skid_last_q : input_last_q;

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------

  logic       frame_open_q;
  logic       write_bank_q;
  logic [5:0] pixel_q;
  logic       in_pixel_q;
  logic       drop_q;

  logic       first;
  logic       frame_start;
  logic       pad;
  logic       open_now;
  logic       dropping;
  logic       pack;
  logic       write_word;
  logic       write_any;
  logic       close_now;

  assign first       = ~in_pixel_q;
  assign frame_start = head_valid & first & head_user;

  // A frame start while a frame is open pads it, one zero word per cycle.
  assign pad         = frame_start & frame_open_q;
  assign open_now    = frame_start & ~frame_open_q & bank_empty[write_bank_q];
  assign take        = (head_valid & ~frame_start) | open_now;

  assign dropping    = first ? (~head_user & ~frame_open_q) : drop_q;
  assign pack        = take & ~dropping;
  assign write_word  = pack & head_last;
  assign write_any   = write_word | pad;
  assign close_now   = write_any & (pixel_q == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open_q <= 1'b0;
      write_bank_q <= 1'b0;
      pixel_q      <= 6'd0;
      in_pixel_q   <= 1'b0;
      drop_q       <= 1'b0;
    end else begin
      if (close_now) begin
        frame_open_q <= 1'b0;
        write_bank_q <= ~write_bank_q;
      end else if (open_now) begin
        frame_open_q <= 1'b1;
      end
      if (write_any) begin
        pixel_q <= pixel_q + 6'd1;
      end
      if (take) begin
        in_pixel_q <= ~head_last;
        drop_q     <= dropping;
      end
    end
  end

  // ------------------------------------------------------------------
  // Peak packer
  // ------------------------------------------------------------------

  logic [3:0]  slot_count_q;
  logic [7:0]  mask_q;
  logic [3:0]  base;
  logic [3:0]  second_slot;
  logic        keep_low;
  logic        keep_high;
  logic [7:0]  load_low;
  logic [7:0]  load_high;
  logic [7:0]  mask_before;
  logic [7:0]  mask_after;
  logic        overflow;
  logic [4:0]  count_sum;

  assign keep_low    = &head_keep[3:0];
  assign keep_high   = &head_keep[7:4];
  assign base        = first ? 4'd0 : slot_count_q;
  assign second_slot = base + {3'd0, keep_low};
  assign count_sum   = {1'b0, second_slot} + {4'd0, keep_high};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      load_low[k]  = pack & keep_low & (base == 4'(k));
      load_high[k] = pack & keep_high & (second_slot == 4'(k));
    end
  end

  assign overflow    = pack & ((keep_low & base[3]) | (keep_high & second_slot[3]));
  assign mask_before = first ? 8'd0 : mask_q;
  assign mask_after  = mask_before | load_low | load_high;

  logic pack_clk;

  pallene_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (pack),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (rst) begin
      slot_count_q <= 4'd0;
      mask_q       <= 8'd0;
    end else begin
      slot_count_q <= (count_sum > 5'd8) ? 4'd8 : count_sum[3:0];
      mask_q       <= mask_after;
    end
  end

  // slot registers
  logic [7:0][27:0] slot_q;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic        slot_clk;
    logic [27:0] value_q;

    pallene_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (load_low[k] | load_high[k]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= load_low[k] ? head_data[27:0] : head_data[59:32];
    end

    assign slot_q[k] = value_q;
  end

  // ------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------

  // Second half of the double buffer: the whole word of a finished pixel,
  // so the packer can start the next pixel in the same cycle.
  logic [7:0][27:0] word_slot;
  logic [231:0]     word;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (load_low[k]) begin
        word_slot[k] = head_data[27:0];
      end else if (load_high[k]) begin
        word_slot[k] = head_data[59:32];
      end else if (mask_before[k]) begin
        word_slot[k] = slot_q[k];
      end else begin
        word_slot[k] = 28'd0;
      end
    end
  end

  assign word = pad ? 232'd0 : {mask_after, word_slot};

  logic         write_clk;
  logic [231:0] write_data_q;
  logic [5:0]   write_address_q;
  logic         write_target_q;
  logic         write_valid_q;

  pallene_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_any),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q    <= word;
    write_address_q <= pixel_q;
    write_target_q  <= write_bank_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_any;
    end
  end

  assign bank_write[0] = write_valid_q & ~write_target_q;
  assign bank_write[1] = write_valid_q & write_target_q;
  assign bank_address  = write_address_q;
  assign bank_data     = {24'd0, write_data_q};

  // ------------------------------------------------------------------
  // Bank events
  // ------------------------------------------------------------------

  // Close goes out with the last word's write, so the bank is FULL only
  // once the word is in the macro.
  logic       open_q;
  logic       open_bank_q;
  logic [3:0] open_tag_q;
  logic       close_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q  <= 1'b0;
      close_q <= 1'b0;
    end else begin
      open_q  <= open_now;
      close_q <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    open_bank_q <= write_bank_q;
    open_tag_q  <= head_data[31:28];
  end

  assign open_pulse  = open_q;
  assign open_bank   = open_bank_q;
  assign open_tag    = open_tag_q;
  assign close_pulse = close_q;
  assign close_bank  = write_target_q;

  // ------------------------------------------------------------------
  // Sticky flags
  // ------------------------------------------------------------------

  logic [3:0] flags_q;
  logic [3:0] flag_events;

  assign flag_events[0] = take & dropping;
  assign flag_events[1] = pad;
  assign flag_events[2] = overflow;
  assign flag_events[3] = take & ~first & head_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= 4'd0;
    end else begin
      flags_q <= (flags_q & ~{4{flags_clear}}) | flag_events;
    end
  end

  assign flags = flags_q;

endmodule
