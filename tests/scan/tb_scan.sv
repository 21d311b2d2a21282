// ------------------------------------------------------------------
// tb_scan.sv
// Shift test through every scan chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan;

  `include "chains.svh"
  `include "macros.svh"

  localparam real PERIOD_NS  = 10.0;
  localparam real APB_PHASE  = 3.0;
  localparam int  EXTRA_BITS = 128;
  localparam int  APB_CHAIN  = 16;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_apb  = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n  = 1'b1;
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
  wire         s_axis_a_tready;
  wire         s_axis_b_tready;
  wire         s_axis_c_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  pallene_rvs dut (.*);

  // ------------------------------------------------------------------
  // Clocks, both at 100 MHz in shift
  // ------------------------------------------------------------------

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE);
    forever #(PERIOD_NS / 2) clk_apb = ~clk_apb;
  end

  // ------------------------------------------------------------------
  // One chain
  // ------------------------------------------------------------------

  int mismatches [CHAIN_COUNT];
  int compared   [CHAIN_COUNT];

  task automatic wait_falling(input int chain);
    if (chain == APB_CHAIN) begin
      @(negedge clk_apb);
    end else begin
      @(negedge clk_core);
    end
  endtask

  // Bit j is on scan_in at rising edge j, and scan_out shows bit j - length + 1
  // after rising edge j, so each falling edge first samples, then drives.
  // Every chain shifts for as long as the longest, so that the whole shift
  // carries fresh data into every chain.
  task automatic shift_chain(input int chain, input int total);
    int          length = CHAIN_LENGTH[chain];
    bit          sent [];
    bit          seen [];
    logic [31:0] state  = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);

    sent = new[total + 1];
    seen = new[total + 1];
    for (int edge_index = 1; edge_index <= total + 1; edge_index++) begin
      wait_falling(chain);
      if (edge_index > 1) begin
        seen[edge_index - 1] = scan_out[chain];
      end
      if (edge_index <= total) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[edge_index] = state[0];
        scan_in[chain] = state[0];
      end
    end

    for (int edge_index = length; edge_index <= total; edge_index++) begin
      compared[chain]++;
      if (seen[edge_index] != (sent[edge_index - length + 1] ^ CHAIN_INVERTS[chain])) begin
        mismatches[chain]++;
      end
    end
    if (mismatches[chain] != 0) begin
      describe(chain, sent, seen, total);
    end
  endtask

  // best fitting length and polarity of a failing chain
  task automatic describe(input int chain, input bit sent [], input bit seen [], input int total);
    int best_length = -1;
    int best_errors = EXTRA_BITS + 1;
    bit best_invert = 1'b0;
    for (int length = 1; length <= CHAIN_LENGTH[chain] + 8; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int errors = 0;
        for (int edge_index = CHAIN_LENGTH[chain] + 8; edge_index <= total; edge_index++) begin
          errors += int'(seen[edge_index] != (sent[edge_index - length + 1] ^ invert[0]));
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best_length = length;
          best_invert = invert[0];
        end
      end
    end
    $display("chain %0d: %0d of %0d bits wrong; nearest fit is a length of %0d%s with %0d errors",
             chain, mismatches[chain], compared[chain], best_length, best_invert ? " inverting" : "",
             best_errors);
  endtask

  // ------------------------------------------------------------------
  // SRAM contents
  // ------------------------------------------------------------------

  int changed [MACRO_SLOTS];

  function automatic logic [MACRO_BITS-1:0] word_pattern(input int macro, input int word);
    logic [MACRO_BITS-1:0] value;
    logic [31:0]           mixed;
    for (int slice = 0; slice < MACRO_BITS / 32; slice++) begin
      mixed = (32'(macro + 1) * 32'h9E37_79B9) ^ (32'(word) * 32'h85EB_CA6B) ^ (32'(slice) * 32'hC2B2_AE35);
      value[slice * 32 +: 32] = mixed ^ (mixed >> 15);
    end
    return value & ((MACRO_BITS'(1) << MACRO_WIDTH[macro]) - 1);
  endfunction

  task automatic preload_macros();
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      for (int word = 0; word < MACRO_DEPTH[macro]; word++) begin
        macro_write(macro, word, word_pattern(macro, word));
      end
    end
  endtask

  task automatic compare_macros();
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      for (int word = 0; word < MACRO_DEPTH[macro]; word++) begin
        if (macro_read(macro, word) !== word_pattern(macro, word)) begin
          changed[macro]++;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    int    flops   = 0;
    int    failed  = 0;
    int    longest = 0;
    int    words   = 0;
    int    altered = 0;
    string list    = "";
    string activity;

    // activity for the shift power estimate, from time 0, since the
    // simulator counts a trace's time from 0 whenever it starts
    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(0, dut);
    end

    preload_macros();
    repeat (4) @(negedge clk_core);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index, longest + EXTRA_BITS);
      join_none
    end
    wait fork;
    compare_macros();

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d  length %4d  %s  %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", compared[chain], mismatches[chain]);
      flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end

    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      $display("macro %0d  %-36s  %-16s  %4d words, %0d changed", macro, MACRO_NAME[macro], MACRO_MASTER[macro],
               MACRO_DEPTH[macro], changed[macro]);
      words += MACRO_DEPTH[macro];
      if (changed[macro] != 0) begin
        list = {list, altered == 0 ? "" : ", ", $sformatf("%s (%0d words)", MACRO_NAME[macro], changed[macro])};
        altered++;
      end
    end

    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains do not shift their length", failed, CHAIN_COUNT);
    end
    if (MACRO_COUNT == 0) begin
      $display("FAIL scan shift: no SRAM macro in the netlist");
    end else if (altered != 0) begin
      $display("FAIL scan shift: %0d of %0d SRAM macros changed in shift: %s", altered, MACRO_COUNT, list);
    end
    if (failed != 0 || MACRO_COUNT == 0 || altered != 0) begin
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d flops, each pattern out after exactly its chain's length, %0d %s",
             CHAIN_COUNT, flops, MACRO_COUNT, $sformatf("SRAM macros with all %0d words unchanged", words));
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 2000.0 + 1000.0 * PERIOD_NS);
    $display("FAIL scan shift: watchdog expired");
    $fatal(1);
  end

endmodule
