// ------------------------------------------------------------------
// tb_latency.sv
// Read-to-score and read-to-egress latency of every pixel
// ------------------------------------------------------------------

module tb_latency;

  timeunit 1ns;
  timeprecision 1ps;

  import latency_events_pkg::*;

  parameter  int      LANES        = 4;
  localparam realtime CORE_PERIOD  = 1.0ns;
  localparam realtime APB_PERIOD   = 5.0ns;
  localparam int      FRAMES       = 3;
  localparam int      OPEN_FRAMES  = 1;
  localparam int      PIXELS       = 64;
  localparam int      STALL_PULSES = 12;
  localparam int      WATCHDOG     = 200000;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_apb  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n  = 1'b0;
  logic [63:0] s_axis_a_tdata = '0;
  logic [63:0] s_axis_b_tdata = '0;
  logic [63:0] s_axis_c_tdata = '0;
  logic [7:0]  s_axis_a_tkeep = '0;
  logic [7:0]  s_axis_b_tkeep = '0;
  logic [7:0]  s_axis_c_tkeep = '0;
  logic        s_axis_a_tuser = 1'b0;
  logic        s_axis_b_tuser = 1'b0;
  logic        s_axis_c_tuser = 1'b0;
  logic        s_axis_a_tlast = 1'b0;
  logic        s_axis_b_tlast = 1'b0;
  logic        s_axis_c_tlast = 1'b0;
  logic        s_axis_a_tvalid = 1'b0;
  logic        s_axis_b_tvalid = 1'b0;
  logic        s_axis_c_tvalid = 1'b0;
  logic        s_axis_a_tready;
  logic        s_axis_b_tready;
  logic        s_axis_c_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  pallene_rvs #(.LANES(LANES)) dut (.*);

  bind fakeram7_64x256 latency_bank_probe bank_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  bind pallene_lane latency_lane_probe lane_probe (
    .clk        (clk),
    .out_active (out_active),
    .out_first  (out_first),
    .out_a_bin  (out_a_bin),
    .out_b_bin  (out_b_bin)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2)  clk_apb  = ~clk_apb;

  // ------------------------------------------------------------------
  // Pixel contents
  // ------------------------------------------------------------------

  // Each slot's bin names its frame, pixel, slope and slot, so a lane output
  // tells which pixel it belongs to.
  function automatic logic [15:0] bin_of(input int frame, input int pixel, input int slope, input int slot);
    return 16'(4096 * frame + 64 * pixel + 8 * slope + 4 * slot + 1);
  endfunction

  function automatic logic [63:0] beat_of(input int frame, input int pixel, input int slope);
    logic [31:0] half [2];
    for (int slot = 0; slot < 2; slot++) begin
      half[slot] = {4'(frame), 12'(256 + pixel), bin_of(frame, pixel, slope, slot)};
    end
    return {half[1], half[0]};
  endfunction

  // A beat is set on a falling edge and held until a rising edge takes it.
  task automatic send_slope(input int slope);
    @(negedge clk_core);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        case (slope)
          0: begin
            s_axis_a_tdata  = beat_of(frame, pixel, 0);
            s_axis_a_tkeep  = 8'hFF;
            s_axis_a_tuser  = (pixel == 0);
            s_axis_a_tlast  = 1'b1;
            s_axis_a_tvalid = 1'b1;
          end
          1: begin
            s_axis_b_tdata  = beat_of(frame, pixel, 1);
            s_axis_b_tkeep  = 8'hFF;
            s_axis_b_tuser  = (pixel == 0);
            s_axis_b_tlast  = 1'b1;
            s_axis_b_tvalid = 1'b1;
          end
          default: begin
            s_axis_c_tdata  = beat_of(frame, pixel, 2);
            s_axis_c_tkeep  = 8'hFF;
            s_axis_c_tuser  = (pixel == 0);
            s_axis_c_tlast  = 1'b1;
            s_axis_c_tvalid = 1'b1;
          end
        endcase
        do begin
          @(negedge clk_core);
        end while (!ready_seen[slope]);
      end
    end
    case (slope)
      0:       s_axis_a_tvalid = 1'b0;
      1:       s_axis_b_tvalid = 1'b0;
      default: s_axis_c_tvalid = 1'b0;
    endcase
  endtask

  // handshakes taken at each rising edge
  logic [2:0] ready_seen = '0;

  always @(posedge clk_core) begin
    ready_seen <= {s_axis_c_tvalid & s_axis_c_tready, s_axis_b_tvalid & s_axis_b_tready,
                   s_axis_a_tvalid & s_axis_a_tready};
  end

  // ------------------------------------------------------------------
  // APB
  // ------------------------------------------------------------------

  // driven and sampled on falling edges, so the registered PREADY is stable
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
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
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic enable_solver();
    logic [31:0] status;
    apb_access(1'b1, ADDR_CTRL, 32'h1, status);
    apb_access(1'b1, ADDR_COMMIT, 32'h1, status);
    for (int poll = 0; poll < 100; poll++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status);
      if (status[1:0] == 2'b10) begin
        return;
      end
    end
    $display("FAIL latency: the commit of ENABLE never completed");
    $fatal(1);
  endtask

  // ------------------------------------------------------------------
  // Egress
  // ------------------------------------------------------------------

  // TREADY stays at 1 from the start until the open frames have left, so
  // their words measure the egress latency. The queue then fills with the
  // next frame and drains in short pulses, so the last frame's pixels are
  // admitted with gaps.
  task automatic drive_egress();
    wait (transfers.size() >= 2 * OPEN_FRAMES * PIXELS);
    @(negedge clk_core);
    m_axis_tready = 1'b0;
    wait (bank_reads.size() >= 3 * (OPEN_FRAMES + 1) * PIXELS);
    repeat (400) @(negedge clk_core);
    for (int pulse = 0; pulse < STALL_PULSES; pulse++) begin
      @(negedge clk_core);
      m_axis_tready = 1'b1;
      repeat (2) @(negedge clk_core);
      m_axis_tready = 1'b0;
      repeat (150) @(negedge clk_core);
    end
    m_axis_tready = 1'b1;
  endtask

  // first cycle with TREADY low
  int stall_cycle = -1;

  always @(posedge clk_core) begin
    if (m_axis_tvalid && m_axis_tready) begin
      note_transfer($realtime, m_axis_tdata, m_axis_tlast);
    end
    if (!m_axis_tready && stall_cycle < 0) begin
      stall_cycle = cycle_of($realtime);
    end
  end

  // ------------------------------------------------------------------
  // Pairing reads with scores and transfers
  // ------------------------------------------------------------------

  int table_file;

  function automatic int cycle_of(input realtime at);
    return $rtoi(at / CORE_PERIOD);
  endfunction

  task automatic report();
    int read_cycle  [FRAMES][PIXELS];
    int score_cycle [FRAMES][PIXELS];
    int rank_cycle  [FRAMES][PIXELS][2];
    int triples = 0;
    int index   = 0;
    int previous = -1;

    foreach (read_cycle[frame, pixel]) begin
      read_cycle[frame][pixel]  = -1;
      score_cycle[frame][pixel] = -1;
      rank_cycle[frame][pixel]  = '{-1, -1};
    end

    // reads of the three banks in one cycle, in frame order
    while (index < bank_reads.size()) begin
      int cycle   = cycle_of(bank_reads[index].at);
      int address = int'(bank_reads[index].address);
      int count   = 0;
      int frame   = triples / PIXELS;
      while (index < bank_reads.size() && cycle_of(bank_reads[index].at) == cycle) begin
        if (int'(bank_reads[index].address) != address) begin
          $display("FAIL read-to-score latency: banks read at addresses %0d and %0d in cycle %0d",
                   address, bank_reads[index].address, cycle);
          $fatal(1);
        end
        count++;
        index++;
      end
      if (count != 3) begin
        $display("FAIL read-to-score latency: %0d banks read in cycle %0d", count, cycle);
        $fatal(1);
      end
      if (frame < FRAMES && address < PIXELS) begin
        read_cycle[frame][address] = cycle;
      end
      triples++;
    end

    // first lane: its B bin is slot 0 of the pixel
    foreach (lane_firsts[entry]) begin
      logic [15:0] a_bin = lane_firsts[entry].a_bin;
      int frame = int'(a_bin) / 4096;
      int pixel = (int'(a_bin) % 4096) / 64;
      if (frame < FRAMES && a_bin == bin_of(frame, pixel, 0, 0) && lane_firsts[entry].b_bin == bin_of(frame, pixel, 1, 0)) begin
        score_cycle[frame][pixel] = cycle_of(lane_firsts[entry].at);
      end
    end

    // egress words by frame tag, channel and rank
    foreach (transfers[entry]) begin
      logic [63:0] word  = transfers[entry].data;
      int          frame = int'(word[59:56]);
      int          pixel = int'(word[53:48]);
      int          rank  = int'(word[54]);
      int          cycle = cycle_of(transfers[entry].at);
      if (frame >= FRAMES) begin
        $display("FAIL egress latency: a word of frame tag %0d in cycle %0d", frame, cycle);
        $fatal(1);
      end
      if (transfers[entry].last != word[54]) begin
        $display("FAIL egress latency: TLAST %0b on the rank %0d word of frame %0d pixel %0d in cycle %0d",
                 transfers[entry].last, rank, frame, pixel, cycle);
        $fatal(1);
      end
      if (rank_cycle[frame][pixel][rank] >= 0) begin
        $display("FAIL egress latency: the rank %0d word of frame %0d pixel %0d left in cycles %0d and %0d",
                 rank, frame, pixel, rank_cycle[frame][pixel][rank], cycle);
        $fatal(1);
      end
      rank_cycle[frame][pixel][rank] = cycle;
    end

    $fwrite(table_file, "frame pixel read_cycle score_cycle latency read_gap ");
    $fwrite(table_file, "rank0_cycle rank1_cycle rank0_latency rank1_latency tready_held\n");
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        int read  = read_cycle[frame][pixel];
        int score = score_cycle[frame][pixel];
        int rank0 = rank_cycle[frame][pixel][0];
        int rank1 = rank_cycle[frame][pixel][1];
        int held  = rank0 >= 0 && rank1 >= 0 && (stall_cycle < 0 || (rank0 < stall_cycle && rank1 < stall_cycle));
        $fwrite(table_file, "%5d %5d %10d %11d %7d %8d %11d %11d %13d %13d %11d\n", frame, pixel, read, score,
                (read < 0 || score < 0) ? -1 : score - read, (previous < 0 || read < 0) ? -1 : read - previous,
                rank0, rank1, (read < 0 || rank0 < 0) ? -1 : rank0 - read, (read < 0 || rank1 < 0) ? -1 : rank1 - read,
                held);
        previous = read;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    string table_path;
    if (!$value$plusargs("table=%s", table_path)) begin
      table_path = "latency.txt";
    end
    table_file = $fopen(table_path, "w");

    repeat (12) @(negedge clk_apb);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    repeat (4) @(negedge clk_apb);
    enable_solver();

    fork
      send_slope(0);
      send_slope(1);
      send_slope(2);
      drive_egress();
    join_none

    wait (lane_firsts.size() >= LANES * FRAMES * PIXELS && transfers.size() >= 2 * FRAMES * PIXELS);
    repeat (20) @(negedge clk_core);
    report();
    $fclose(table_file);
    $display("latency table written to %s: %0d bank reads, %0d lane outputs, %0d egress transfers", table_path,
             bank_reads.size(), lane_firsts.size(), transfers.size());
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(negedge clk_core);
    $display("FAIL latency: watchdog after %0d cycles, %0d bank reads, %0d lane outputs, %0d egress transfers",
             WATCHDOG, bank_reads.size(), lane_firsts.size(), transfers.size());
    $fatal(1);
  end

endmodule
