// ------------------------------------------------------------------
// tb_clock_gates.sv
// Gated clock edges against accesses, loads and pairings
// ------------------------------------------------------------------

module tb_clock_gates;

  timeunit 1ns;
  timeprecision 1ps;

  import clock_gates_pkg::*;

  // The design runs at its default lane count, because the testbench
  // overrides no parameter of it and also runs on a flattened netlist.
  localparam int  LANES        = 4;
  localparam int  MULTIPLIERS  = (8 % LANES == 0) ? 1 : 2;
  localparam int  PIXEL_CYCLES = (64 + LANES - 1) / LANES;
  localparam real APB_PERIOD   = 5.0;
  localparam real APB_OFFSET   = 1.3;
  localparam int  FRAMES       = 4;
  localparam int  PIXELS       = 64;
  localparam int  PEAKS        = 8;
  localparam int  VISIBLE      = 14;
  localparam int  POLLS        = 5000;
  localparam int  SCAN_CYCLES  = 16;
  localparam int  PULSE_WAIT   = 4000;
  localparam int  WATCHDOG_NS  = 40000;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_K_A    = 12'h020;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_apb    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n  = 1'b0;

  logic [63:0] source_data  [3] = '{default: '0};
  logic [7:0]  source_keep  [3] = '{default: '0};
  logic        source_user  [3] = '{default: 1'b0};
  logic        source_last  [3] = '{default: 1'b0};
  logic        source_valid [3] = '{default: 1'b0};
  logic        source_ready [3];

  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in   = '0;
  logic [16:0] scan_out;

  pallene_rvs dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .s_axis_a_tdata  (source_data[0]),
    .s_axis_a_tkeep  (source_keep[0]),
    .s_axis_a_tuser  (source_user[0]),
    .s_axis_a_tlast  (source_last[0]),
    .s_axis_a_tvalid (source_valid[0]),
    .s_axis_a_tready (source_ready[0]),
    .s_axis_b_tdata  (source_data[1]),
    .s_axis_b_tkeep  (source_keep[1]),
    .s_axis_b_tuser  (source_user[1]),
    .s_axis_b_tlast  (source_last[1]),
    .s_axis_b_tvalid (source_valid[1]),
    .s_axis_b_tready (source_ready[1]),
    .s_axis_c_tdata  (source_data[2]),
    .s_axis_c_tkeep  (source_keep[2]),
    .s_axis_c_tuser  (source_user[2]),
    .s_axis_c_tlast  (source_last[2]),
    .s_axis_c_tvalid (source_valid[2]),
    .s_axis_c_tready (source_ready[2]),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Probes sit only in the cell models, which a flattened netlist keeps as
  // instances. Only the instances named in the table below are counted.
  bind fakeram7_64x256 clock_gates_probe gate_probe (
    .clk    (clk),
    .access (ce_in),
    .write  (we_in)
  );

  bind fakeram7_128x64 clock_gates_probe gate_probe (
    .clk    (clk),
    .access (ce_in),
    .write  (we_in)
  );

  bind ICGx1_ASAP7_75t_R clock_gates_probe gate_probe (
    .clk    (GCLK),
    .access (ENA),
    .write  (1'b0)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // high phase rounded to 1 ps, low phase takes the rest
  real period_ns = 0.889;
  real core_high = 0.445;
  real core_low  = 0.444;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low  = period_ns - core_high;
    forever begin
      #(core_low);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  // off the core grid
  initial begin
    #(APB_OFFSET);
    forever begin
      #(APB_PERIOD / 2.0);
      clk_apb = ~clk_apb;
    end
  end

  // ------------------------------------------------------------------
  // Checked gates
  // ------------------------------------------------------------------

  // Scopes are below the design top and name the cell that carries the
  // probe: the macro, whose clock pin is the gated clock, or the gate cell
  // of a wrapper. Offsets count from the edge that loads the shadow
  // registers, or for a pairing gate from the pixel's bank read edge
  // (Pallene-RVS Specification, Table 14).
  function automatic void build_table();
    string slope_names = "ABC";
    string stage_names [5] = '{"multiply", "predict", "reduce", "select", "score"};
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 2; b++) begin
        add_gate($sformatf("bank %s%0d", slope_names.substr(s, s), b),
                 $sformatf("g_slope[%0d].g_bank[%0d].u_bank.u_macro", s, b), ON_ACCESS);
        if (s == 0) begin
          read_rows[gates.size() - 1] = 1'b1;
        end
      end
    end
    add_gate("queue", "u_egress.u_queue.u_macro", ON_ACCESS);

    add_gate("shadow registers", "u_config_sync.u_shadow_gate.u_cell", AFTER_LOAD, 0, 0);
    load_row = gates.size() - 1;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      add_gate($sformatf("coefficient copies %0d", m), $sformatf("u_broadcast.g_mul[%0d].u_coefficient_gate.u_cell", m),
               AFTER_LOAD, 1, 3);
    end
    for (int l = 0; l < LANES; l++) begin
      add_gate($sformatf("broadcast lane %0d copies", l), $sformatf("u_broadcast.g_lane[%0d].u_config_gate.u_cell", l),
               AFTER_LOAD, 1, 3);
    end
    for (int l = 0; l < LANES; l++) begin
      add_gate($sformatf("lane %0d config copies", l), $sformatf("g_lane[%0d].u_lane.u_config_gate.u_cell", l),
               AFTER_LOAD, 1, 3);
    end

    for (int l = 0; l < LANES; l++) begin
      add_gate($sformatf("broadcast lane %0d operands", l), $sformatf("u_broadcast.g_lane[%0d].u_operand_gate.u_cell", l),
               ON_PAIRING, 3, 3, l);
    end
    for (int l = 0; l < LANES; l++) begin
      foreach (stage_names[stage]) begin
        add_gate($sformatf("lane %0d %s", l, stage_names[stage]),
                 $sformatf("g_lane[%0d].u_lane.u_%s_gate.u_cell", l, stage_names[stage]), ON_PAIRING, 4 + stage,
                 4 + stage, l);
      end
    end
  endfunction

  function automatic int row_of(input string name);
    foreach (gates[row]) begin
      if (gates[row].name == name) begin
        return row;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------

  task automatic stop(input string message);
    $display("FAIL clock gates: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_probes();
    int missing;
    missing = 0;
    foreach (gates[row]) begin
      if (probes[row] != 1) begin
        $display("FAIL clock gates: %s has %0d probes at %s", gates[row].name, probes[row], gates[row].scope);
        missing++;
      end
    end
    if (missing != 0) begin
      stop($sformatf("%0d of %0d gates not found", missing, gates.size()));
    end
    $display("probe of lane 2 multiply: %s", probe_path_of(row_of("lane 2 multiply")));
  endtask

  // ------------------------------------------------------------------
  // Pins, window and one-cycle resets
  // ------------------------------------------------------------------

  // This process alone drives rst_core_n and scan_en, so the window it sets
  // for the next rising edge always agrees with the pins. Outside test mode
  // the internal reset may lag the pin by up to 3 rising edges either way,
  // so an edge is left out while the pin is low and for 3 edges after. In
  // test mode the pin drives the internal reset directly.
  bit       hold_reset   = 1'b1;
  bit       reset_seen   = 1'b0;
  bit       main_phase   = 1'b1;
  bit [2:0] synced_low   = '0;
  int       scan_request = 0;
  int       scan_cycles  = 0;

  int armed_row     = -1;
  int armed_lane    = -1;
  int armed_edges   = 0;
  bit pulse_low     = 1'b0;
  int pulses        = 0;
  int guard_loads   = 0;
  int guard_cycles  [LANES] = '{default: 0};
  int guards_closed = 0;
  int egress_cycles [LANES] = '{default: 0};

  always @(negedge clk_core) begin
    cycle++;

    // the pin falls after the armed lane's multiply edge and rises one edge later
    if (pulse_low) begin
      rst_core_n  = 1'b1;
      pulse_low   = 1'b0;
      guarding    = 1'b1;
      guard_lane  = armed_lane;
      guard_loads = loads;
      pulses++;
    end else if (armed_row >= 0 && live_edges[armed_row] != armed_edges) begin
      rst_core_n = 1'b0;
      pulse_low  = 1'b1;
      armed_row  = -1;
    end else begin
      rst_core_n = !hold_reset;
    end

    if (guarding && loads != guard_loads) begin
      guarding = 1'b0;
      guards_closed++;
    end
    if (guarding) begin
      guard_cycles[guard_lane]++;
      if (m_axis_tvalid) begin
        egress_cycles[guard_lane]++;
      end
    end

    scan_en = scan_request > 0;
    if (scan_request > 0) begin
      scan_request--;
    end

    if (!rst_core_n) begin
      reset_seen = 1'b1;
    end
    live       = reset_seen && rst_core_n && synced_low == '0 && !scan_en;
    counting   = live && main_phase;
    shifting   = reset_seen && rst_core_n && synced_low == '0 && scan_en;
    synced_low = {synced_low[1:0], !rst_core_n && !test_mode};
    if (shifting) begin
      scan_cycles++;
    end
  end

  // ------------------------------------------------------------------
  // Pixels
  // ------------------------------------------------------------------

  // Frame 2 is short on slopes B and C, so ingress pads it to 64 words.
  function automatic int pixels_sent(input int frame, input int slope);
    /*verilator no_inline_task*/
    if (frame == 2 && slope == 1) begin
      return 40;
    end else if (frame == 2 && slope == 2) begin
      return 23;
    end
    return PIXELS;
  endfunction

  // up to 10 peaks, so some pixels overflow their eight slots
  function automatic int peaks_of(input int frame, input int pixel, input int slope);
    /*verilator no_inline_task*/
    return (5 * pixel + 3 * frame + 7 * slope) % 11;
  endfunction

  function automatic logic [27:0] peak_of(input int frame, input int pixel, input int slope, input int slot);
    /*verilator no_inline_task*/
    logic [15:0] bin;
    logic [11:0] magnitude;
    bin       = 16'((frame * PIXELS + pixel) * 37 + slope * 1811 + slot * 2311 + 16);
    magnitude = 12'(100 + 13 * slot + 7 * pixel + 29 * slope);
    return {magnitude, bin};
  endfunction

  // Peaks after the eighth are dropped and padding words hold none
  // (Pallene-RVS Interface, section 3.2).
  function automatic int stored_peaks(input int frame, input int pixel, input int slope);
    /*verilator no_inline_task*/
    if (pixel >= pixels_sent(frame, slope)) begin
      return 0;
    end
    return (peaks_of(frame, pixel, slope) > PEAKS) ? PEAKS : peaks_of(frame, pixel, slope);
  endfunction

  // lane l handles pairing n = t * LANES + l in cycle t of the pixel
  function automatic bit pairing_exists(input int frame, input int pixel, input int t, input int lane);
    /*verilator no_inline_task*/
    int pairing;
    pairing = t * LANES + lane;
    return pairing < PEAKS * PEAKS && pairing / PEAKS < stored_peaks(frame, pixel, 0)
           && pairing % PEAKS < stored_peaks(frame, pixel, 1);
  endfunction

  function automatic int pairings_of(input int frame, input int pixel, input int lane);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int t = 0; t < PIXEL_CYCLES; t++) begin
      count += pairing_exists(frame, pixel, t, lane);
    end
    return count;
  endfunction

  int frames_sent [3] = '{default: 0};

  // A beat is set on a falling edge. TREADY is then stable until the
  // rising edge that takes the beat.
  task automatic send_frames(input int slope, input int first, input int count);
    @(negedge clk_core);
    for (int frame = first; frame < first + count; frame++) begin
      for (int pixel = 0; pixel < pixels_sent(frame, slope); pixel++) begin
        int peaks;
        int beats;
        peaks = peaks_of(frame, pixel, slope);
        beats = (peaks == 0) ? 1 : (peaks + 1) / 2;
        for (int beat = 0; beat < beats; beat++) begin
          logic [63:0] data;
          logic [7:0]  keep;
          data = '0;
          keep = '0;
          for (int half = 0; half < 2; half++) begin
            if (2 * beat + half < peaks) begin
              data[32 * half +: 28] = peak_of(frame, pixel, slope, 2 * beat + half);
              keep[4 * half +: 4]   = 4'hF;
            end
          end
          if (pixel == 0 && beat == 0) begin
            data[31:28] = 4'(frame);
          end
          source_data[slope]  = data;
          source_keep[slope]  = keep;
          source_user[slope]  = (pixel == 0 && beat == 0);
          source_last[slope]  = (beat == beats - 1);
          source_valid[slope] = 1'b1;
          while (!source_ready[slope]) begin
            @(negedge clk_core);
          end
          @(negedge clk_core);
        end
      end
      if (main_phase) begin
        frames_sent[slope]++;
      end
    end
    source_valid[slope] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Egress
  // ------------------------------------------------------------------

  int    words_out   = 0;
  int    word_errors = 0;
  string first_word_error;

  // Words leave in admission order, rank 0 then rank 1 with TLAST.
  function automatic void check_word(input logic [63:0] word, input logic last);
    int    rank;
    int    pixel;
    int    frame;
    string error;
    rank  = words_out % 2;
    pixel = (words_out / 2) % PIXELS;
    frame = words_out / (2 * PIXELS);
    error = "";
    if (word[54] !== 1'(rank) || last !== 1'(rank)) begin
      error = $sformatf("rank %b with TLAST %b, expected rank %0d", word[54], last, rank);
    end else if (word[53:48] !== 6'(pixel) || word[59:56] !== 4'(frame)) begin
      error = $sformatf("pixel %0d of tag %0d, expected pixel %0d of tag %0d", word[53:48], word[59:56], pixel, frame);
    end
    if (error != "") begin
      if (word_errors == 0) begin
        first_word_error = $sformatf("result word %0d: %s", words_out, error);
      end
      word_errors++;
    end
    words_out++;
  endfunction

  // TREADY toggles, is held low long enough for the queue to fill and the
  // ingress to stall, then toggles again until the queue is drained.
  task automatic drive_egress();
    int unsigned state;
    int          cycles;
    state  = 32'h1D87_2B41;
    cycles = 0;
    forever begin
      @(negedge clk_core);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (cycles < 800) begin
        m_axis_tready = state[7:0] < 8'd128;
      end else if (cycles < 2800) begin
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = state[7:0] < 8'd192;
      end
      if (m_axis_tvalid && m_axis_tready && main_phase) begin
        check_word(m_axis_tdata, m_axis_tlast);
      end
      cycles++;
    end
  endtask

  // ------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------

  // driven and sampled on falling edges, so the registered PREADY is stable
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    forever begin
      @(negedge clk_apb);
      if (apb_pready) begin
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // visible registers in map order, CTRL first; set 1 changes the lane
  // coefficients, the window and the weight
  function automatic logic [31:0] config_value(input int set, input int index);
    /*verilator no_inline_task*/
    case (index)
      0:       return 32'h1;
      1:       return 32'h1_0000;
      2:       return (set == 0) ? 32'h0_C000 : 32'h1_4000;
      3:       return (set == 0) ? 32'h0100 : 32'h0200;
      4:       return (set == 0) ? 32'd4096 : 32'd2048;
      5:       return (set == 0) ? 32'h10 : 32'h28;
      6:       return 32'h0_4000;
      7:       return 32'h0_2000;
      8:       return 32'h0_1000;
      9:       return 32'h3_F000;
      10:      return 32'h0;
      11:      return 32'hFFFF;
      12:      return 32'h8000;
      default: return 32'h7FFF;
    endcase
  endfunction

  function automatic logic [11:0] address_of(input int index);
    /*verilator no_inline_task*/
    return (index == 0) ? ADDR_CTRL : ADDR_K_A + 12'(4 * (index - 1));
  endfunction

  int commits_issued = 0;
  int commits_done   = 0;
  int commits_later  = 0;

  // A commit counts as done once STATUS has shown BUSY and then BUSY low
  // with CORE_ENABLE set. Set -1 commits the registers as they stand.
  task automatic commit(input int set);
    logic [31:0] data;
    logic        error;
    bit          busy_seen;
    int          number;
    for (int index = 0; index < VISIBLE && set >= 0; index++) begin
      if (set == 0 || config_value(set, index) != config_value(set - 1, index)) begin
        apb_access(1'b1, address_of(index), config_value(set, index), data, error);
      end
    end
    apb_access(1'b1, ADDR_COMMIT, 32'h3, data, error);
    if (main_phase) begin
      commits_issued++;
    end else begin
      commits_later++;
    end
    number = commits_issued + commits_later;
    if (error) begin
      stop($sformatf("COMMIT write %0d answered PSLVERR", number));
    end
    busy_seen = 1'b0;
    for (int poll = 0; poll < POLLS; poll++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
      if (data[0]) begin
        busy_seen = 1'b1;
      end else if (busy_seen && data[1]) begin
        if (main_phase) begin
          commits_done++;
        end
        return;
      end else begin
        stop($sformatf("commit %0d: STATUS reads %h", number, data));
      end
    end
    stop($sformatf("commit %0d still busy after %0d STATUS reads", number, POLLS));
  endtask

  // ------------------------------------------------------------------
  // One-cycle resets
  // ------------------------------------------------------------------

  // For each lane a whole frame is sent and solved until the lane's
  // multiply gate passes an edge, so that its multiply stage holds an
  // existing pairing, and the core pin then falls across exactly one rising
  // edge with test_mode set. Up to the next commit load, no operand gate may
  // open and no egress word may be offered. The sources finish their frame
  // before the pin is armed, because a reset in the middle of a pixel would
  // leave the next frame start inside that pixel.
  task automatic reset_lanes();
    commit(-1);
    for (int l = 0; l < LANES; l++) begin
      int row;
      int waited;
      row = row_of($sformatf("lane %0d multiply", l));
      test_mode = 1'b1;
      repeat (4) @(negedge clk_core);

      fork
        send_frames(0, FRAMES + l, 1);
        send_frames(1, FRAMES + l, 1);
        send_frames(2, FRAMES + l, 1);
      join

      armed_edges = live_edges[row];
      armed_lane  = l;
      armed_row   = row;
      waited      = 0;
      while (pulses <= l) begin
        @(negedge clk_core);
        waited++;
        if (waited > PULSE_WAIT) begin
          stop($sformatf("lane %0d multiply passed no edge in %0d cycles after frame %0d was sent", l, PULSE_WAIT, FRAMES + l));
        end
      end

      repeat (4) @(negedge clk_core);
      test_mode = 1'b0;
      commit(-1);
    end
  endtask

  // ------------------------------------------------------------------
  // Expected counts
  // ------------------------------------------------------------------

  int expected_writes [$];
  int expected_reads  [$];

  // Access counts of the Pallene-RVS Specification, section 7. Each slope
  // fills its banks in turn. A bank is written once per word of every frame
  // it takes, short frames padded to 64, and read once per pixel solved from
  // it. The queue takes and gives two words a pixel.
  function automatic void expect_accesses();
    string slope_names = "ABC";
    foreach (gates[row]) begin
      expected_writes.push_back(0);
      expected_reads.push_back(0);
    end
    for (int s = 0; s < 3; s++) begin
      for (int frame = 0; frame < frames_sent[s]; frame++) begin
        int row;
        row = row_of($sformatf("bank %s%0d", slope_names.substr(s, s), frame % 2));
        expected_writes[row] += PIXELS;
        expected_reads[row]  += PIXELS;
      end
    end
    expected_writes[row_of("queue")] = 2 * PIXELS * frames_sent[0];
    expected_reads[row_of("queue")]  = 2 * PIXELS * frames_sent[0];
  endfunction

  // Pixel i of the run is read at read_cycles[i] and is pixel i mod 64 of
  // frame i / 64. An edge counts when it falls in the cycle of an existing
  // pairing of the gate's lane.
  function automatic int pairing_edges(input int row);
    int count;
    int pixel;
    int cycles [$];
    count = 0;
    pixel = 0;
    if (edge_cycles.exists(row)) begin
      cycles = edge_cycles[row];
    end
    foreach (cycles[index]) begin
      int at;
      at = cycles[index] - gates[row].first;
      while (pixel + 1 < read_cycles.size() && read_cycles[pixel + 1] <= at) begin
        pixel++;
      end
      if (pixel < read_cycles.size() && at >= read_cycles[pixel] && at - read_cycles[pixel] < PIXEL_CYCLES
          && pairing_exists(pixel / PIXELS, pixel % PIXELS, at - read_cycles[pixel], gates[row].lane)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int expected_pairings(input int lane);
    int count;
    count = 0;
    for (int frame = 0; frame < frames_sent[0]; frame++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        count += pairings_of(frame, pixel, lane);
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------

  function automatic string padded(input string text, input int width);
    /*verilator no_inline_task*/
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // edges that the rule of the row allows
  function automatic int accesses_of(input int row);
    case (gates[row].rule)
      ON_ACCESS:  return writes[row] + reads[row];
      AFTER_LOAD: return window_edges(row);
      default:    return pairing_edges(row);
    endcase
  endfunction

  function automatic int expected_of(input int row);
    case (gates[row].rule)
      ON_ACCESS:  return expected_writes[row] + expected_reads[row];
      AFTER_LOAD: return (gates[row].last - gates[row].first + 1) * commits_issued;
      default:    return expected_pairings(gates[row].lane);
    endcase
  endfunction

  // one line for each check that fails; the count of those lines goes back
  function automatic int check_gate(input int row);
    int    failures;
    string head;
    failures = 0;
    head     = $sformatf("FAIL clock gates: %s gives %0d edges, expected %0d", gates[row].name, edges[row],
                         expected_of(row));
    if (edges[row] != accesses_of(row)) begin
      string outside;
      case (gates[row].rule)
        ON_ACCESS:  outside = "an access";
        AFTER_LOAD: outside = "the load windows";
        default:    outside = "an existing pairing";
      endcase
      $display("%s, %0d of them outside %s", head, edges[row] - accesses_of(row), outside);
      failures++;
    end
    if (gates[row].rule == ON_ACCESS && (writes[row] != expected_writes[row] || reads[row] != expected_reads[row])) begin
      $display("%s, with %0d writes and %0d reads for %0d and %0d", head, writes[row], reads[row],
               expected_writes[row], expected_reads[row]);
      failures++;
    end
    if (gates[row].rule == AFTER_LOAD && accesses_of(row) != expected_of(row)) begin
      $display("%s, with %0d in the windows of %0d loads", head, accesses_of(row), load_cycles.size());
      failures++;
    end
    if (gates[row].rule == ON_PAIRING && accesses_of(row) != expected_of(row)) begin
      $display("%s, %0d existing pairings without an edge", head, expected_of(row) - accesses_of(row));
      failures++;
    end
    if (scan_edges[row] != scan_cycles) begin
      $display("FAIL clock gates: %s gives %0d edges in %0d cycles of scan_en", gates[row].name, scan_edges[row],
               scan_cycles);
      failures++;
    end
    if (reset_edges[row] != 0) begin
      string lanes;
      int    by_lane [int];
      lanes   = "";
      by_lane = reset_lane_edges[row];
      foreach (by_lane[lane]) begin
        lanes = {lanes, (lanes == "") ? "" : ", ", $sformatf("%0d", lane)};
      end
      $display("FAIL clock gates: %s gives %0d edges after the one-cycle %s %s, before a commit load",
               gates[row].name, reset_edges[row], (by_lane.num() == 1) ? "reset of lane" : "resets of lanes", lanes);
      failures++;
    end
    return failures;
  endfunction

  function automatic int check_traffic();
    int failures;
    failures = 0;
    if (load_cycles.size() != commits_issued || commits_done != commits_issued) begin
      $display("FAIL clock gates: %0d commits issued, %0d completed on STATUS, %0d loads seen at the shadow gate",
               commits_issued, commits_done, load_cycles.size());
      failures++;
    end
    if (words_out != 2 * PIXELS * frames_sent[0]) begin
      $display("FAIL clock gates: %0d result words of %0d", words_out, 2 * PIXELS * frames_sent[0]);
      failures++;
    end
    if (word_errors != 0) begin
      $display("FAIL clock gates: %0d result words out of order, first %s", word_errors, first_word_error);
      failures++;
    end
    if (read_cycles.size() != PIXELS * frames_sent[0]) begin
      $display("FAIL clock gates: %0d slope-A bank reads for %0d pixels", read_cycles.size(), PIXELS * frames_sent[0]);
      failures++;
    end
    if (scan_cycles != SCAN_CYCLES) begin
      $display("FAIL clock gates: scan_en was high for %0d cycles out of reset, expected %0d", scan_cycles, SCAN_CYCLES);
      failures++;
    end
    if (pulses != LANES || guards_closed != LANES) begin
      $display("FAIL clock gates: %0d one-cycle resets of %0d, %0d of them ended by a commit load", pulses, LANES,
               guards_closed);
      failures++;
    end
    for (int l = 0; l < LANES; l++) begin
      if (egress_cycles[l] != 0) begin
        $display("FAIL clock gates: m_axis_tvalid high in %0d cycles after the one-cycle reset of lane %0d",
                 egress_cycles[l], l);
        failures++;
      end
    end
    return failures;
  endfunction

  task automatic report();
    int failed_gates;
    int traffic_failures;
    expect_accesses();

    $display("clock gate                       edges  accesses  expected");
    foreach (gates[row]) begin
      $display("  %s %7d %9d %9d", padded(gates[row].name, 28), edges[row], accesses_of(row), expected_of(row));
    end
    $display("one-cycle reset at lane    cycles to load  operand edges  egress cycles");
    for (int l = 0; l < LANES; l++) begin
      int operand_edges;
      operand_edges = 0;
      foreach (reset_lane_edges[row]) begin
        if (reset_lane_edges[row].exists(l)) begin
          operand_edges += reset_lane_edges[row][l];
        end
      end
      $display("  %s %14d %14d %14d", padded($sformatf("%0d", l), 23), guard_cycles[l], operand_edges,
               egress_cycles[l]);
    end

    failed_gates = 0;
    foreach (gates[row]) begin
      if (check_gate(row) != 0) begin
        failed_gates++;
      end
    end
    traffic_failures = check_traffic();

    if (traffic_failures != 0) begin
      $display("FAIL clock gates: %0d of %0d gates and %0d of the traffic checks", failed_gates, gates.size(),
               traffic_failures);
      $display("BENCH FAIL");
    end else if (failed_gates != 0) begin
      $display("FAIL clock gates: %0d of %0d gates", failed_gates, gates.size());
      $display("BENCH FAIL");
    end else begin
      $display("PASS clock gates: %0d gates, %0d commit loads, %0d frames, %0d result words, %0d one-cycle resets",
               gates.size(), load_cycles.size(), frames_sent[0], words_out, pulses);
      $display("BENCH PASS");
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    build_table();
    repeat (12) @(negedge clk_apb);
    attach_probes("gate_probe");
    check_probes();
    hold_reset = 1'b0;
    rst_apb_n  = 1'b1;
    repeat (4) @(negedge clk_apb);
    commit(0);

    // second commit while frame 1 is being read from the banks
    fork
      send_frames(0, 0, FRAMES);
      send_frames(1, 0, FRAMES);
      send_frames(2, 0, FRAMES);
      drive_egress();
      begin
        while (reads[row_of("bank A1")] < 16) begin
          @(negedge clk_core);
        end
        commit(1);
      end
    join_none

    while (words_out < 2 * PIXELS * FRAMES || commits_done < 2) begin
      @(negedge clk_core);
    end
    repeat (64) @(negedge clk_core);
    scan_request = SCAN_CYCLES;
    repeat (SCAN_CYCLES + 64) @(negedge clk_core);

    main_phase = 1'b0;
    reset_lanes();
    report();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    stop($sformatf("watchdog after %0d ns, %0d result words of %0d, %0d commits of %0d done, %0d one-cycle resets",
                   WATCHDOG_NS, words_out, 2 * PIXELS * FRAMES, commits_done, 2, pulses));
  end

endmodule
