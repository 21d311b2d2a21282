// ------------------------------------------------------------------
// pallene_tb_pkg.sv
// Testbench stimulus helpers and register map
// ------------------------------------------------------------------

package pallene_tb_pkg;

  import pallene_model_pkg::*;

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_COMMIT      = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_FLAGS       = 12'h010;
  localparam logic [11:0] ADDR_K_A         = 12'h020;
  localparam logic [11:0] ADDR_K_B         = 12'h024;
  localparam logic [11:0] ADDR_K_0         = 12'h028;
  localparam logic [11:0] ADDR_DIST_WINDOW = 12'h02C;
  localparam logic [11:0] ADDR_WEIGHT      = 12'h030;
  localparam logic [11:0] ADDR_K_RA        = 12'h034;
  localparam logic [11:0] ADDR_K_RB        = 12'h038;
  localparam logic [11:0] ADDR_K_VA        = 12'h03C;
  localparam logic [11:0] ADDR_K_VB        = 12'h040;
  localparam logic [11:0] ADDR_RANGE_MIN   = 12'h044;
  localparam logic [11:0] ADDR_RANGE_MAX   = 12'h048;
  localparam logic [11:0] ADDR_VEL_MIN     = 12'h04C;
  localparam logic [11:0] ADDR_VEL_MAX     = 12'h050;

  localparam logic [31:0] ID_VALUE         = 32'h5256_0002;

  // writable bits of each visible register, 0 elsewhere
  function automatic logic [31:0] writable_mask(input logic [11:0] address);
    /*verilator no_inline_task*/
    case ({address[11:2], 2'b00})
      ADDR_CTRL:        return 32'h0000_0001;
      ADDR_K_A:         return 32'h0003_FFFF;
      ADDR_K_B:         return 32'h0003_FFFF;
      ADDR_K_0:         return 32'h0000_FFFF;
      ADDR_DIST_WINDOW: return 32'h0000_FFFF;
      ADDR_WEIGHT:      return 32'h0000_00FF;
      ADDR_K_RA:        return 32'h0003_FFFF;
      ADDR_K_RB:        return 32'h0003_FFFF;
      ADDR_K_VA:        return 32'h0003_FFFF;
      ADDR_K_VB:        return 32'h0003_FFFF;
      ADDR_RANGE_MIN:   return 32'h0000_FFFF;
      ADDR_RANGE_MAX:   return 32'h0000_FFFF;
      ADDR_VEL_MIN:     return 32'h0000_FFFF;
      ADDR_VEL_MAX:     return 32'h0000_FFFF;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    /*verilator no_inline_task*/
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return (word <= ADDR_FLAGS) || (word >= ADDR_K_A && word <= ADDR_VEL_MAX);
  endfunction

  // visible registers in map order, CTRL first
  localparam int VISIBLE = 14;

  function automatic logic [11:0] visible_address(input int index);
    /*verilator no_inline_task*/
    return (index == 0) ? ADDR_CTRL : ADDR_K_A + 12'(4 * (index - 1));
  endfunction

  function automatic logic [31:0] config_field(input config_t cfg, input int index);
    /*verilator no_inline_task*/
    case (index)
      0:       return {31'd0, cfg.enable};
      1:       return {14'd0, cfg.k_a};
      2:       return {14'd0, cfg.k_b};
      3:       return {16'd0, cfg.k_0};
      4:       return {16'd0, cfg.dist_window};
      5:       return {24'd0, cfg.weight};
      6:       return {14'd0, cfg.k_ra};
      7:       return {14'd0, cfg.k_rb};
      8:       return {14'd0, cfg.k_va};
      9:       return {14'd0, cfg.k_vb};
      10:      return {16'd0, cfg.range_min};
      11:      return {16'd0, cfg.range_max};
      12:      return {16'd0, cfg.vel_min};
      default: return {16'd0, cfg.vel_max};
    endcase
  endfunction

  function automatic config_t config_from_fields(input logic [31:0] fields [VISIBLE]);
    /*verilator no_inline_task*/
    config_t cfg;
    cfg.enable      = fields[0][0];
    cfg.k_a         = fields[1][17:0];
    cfg.k_b         = fields[2][17:0];
    cfg.k_0         = fields[3][15:0];
    cfg.dist_window = fields[4][15:0];
    cfg.weight      = fields[5][7:0];
    cfg.k_ra        = fields[6][17:0];
    cfg.k_rb        = fields[7][17:0];
    cfg.k_va        = fields[8][17:0];
    cfg.k_vb        = fields[9][17:0];
    cfg.range_min   = fields[10][15:0];
    cfg.range_max   = fields[11][15:0];
    cfg.vel_min     = fields[12][15:0];
    cfg.vel_max     = fields[13][15:0];
    return cfg;
  endfunction

  // ================================================================
  // Random numbers
  // ================================================================

  // own generator, so every simulator draws the same stimulus
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(input int unsigned seed);
    random_state = seed ^ 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ================================================================
  // Configurations
  // ================================================================

  // coefficient in Q2.16 from a value in 1/1024
  function automatic logic [17:0] coefficient_raw(input int value_1024);
    return 18'(value_1024 * 64);
  endfunction

  function automatic config_t random_config();
    config_t cfg;
    cfg.enable      = 1'b1;
    cfg.k_a         = 18'(random_word());
    cfg.k_b         = 18'(random_word());
    cfg.k_0         = 16'(random_word());
    cfg.dist_window = 16'(random_range(2048, 24000));
    cfg.weight      = 8'(random_word());
    cfg.k_ra        = coefficient_raw(random_range(-1024, 1024));
    cfg.k_rb        = coefficient_raw(random_range(-1024, 1024));
    cfg.k_va        = coefficient_raw(random_range(-600, 600));
    cfg.k_vb        = coefficient_raw(random_range(-600, 600));
    cfg.range_min   = 16'(random_range(0, 4000));
    cfg.range_max   = 16'(random_range(40000, 65535));
    cfg.vel_min     = 16'(random_range(-32768, -8000));
    cfg.vel_max     = 16'(random_range(8000, 32767));
    if (chance(20)) begin
      cfg.k_a = 18'h20000;
    end
    if (chance(20)) begin
      cfg.k_b = 18'h1FFFF;
    end
    return cfg;
  endfunction

  // ================================================================
  // Ingress beats
  // ================================================================

  // {tuser, tlast, tkeep, tdata}
  typedef logic [73:0] beat_t;

  function automatic beat_t make_beat(input logic        tuser,
                                      input logic        tlast,
                                      input logic [7:0]  tkeep,
                                      input logic [63:0] tdata);
    return {tuser, tlast, tkeep, tdata};
  endfunction

  function automatic logic [27:0] random_peak();
    return 28'(random_word());
  endfunction

  // a half that carries no peak: any TKEEP nibble but 4'hF
  function automatic logic [3:0] partial_keep();
    logic [3:0] keep;
    keep = 4'(random_word());
    if (keep == 4'hF) begin
      keep = 4'h7;
    end
    return keep;
  endfunction

  // Encodes one pixel. Style 0 packs two peaks a beat; style 1 adds empty
  // halves and beats; style 2 is one beat of at most two peaks. The frame
  // start puts the tag in tdata[31:28] of the first beat. misplaced > 0
  // raises TUSER on that beat of the pixel.
  function automatic void pixel_beats(ref beat_t       beats[$],
                                      input logic [27:0] peaks[$],
                                      input bit          frame_start,
                                      input logic [3:0]  tag,
                                      input int          style,
                                      input int          misplaced);
    logic [31:0] halves[$];
    logic [3:0]  keeps[$];
    int          first;
    int          count;

    // halves in order, each with its TKEEP nibble
    if (style == 2 && peaks.size() == 1 && chance(50)) begin
      halves.push_back(random_word());
      keeps.push_back(4'h0);
    end
    foreach (peaks[i]) begin
      if (style == 1 && chance(25)) begin
        halves.push_back(random_word());
        keeps.push_back(partial_keep());
      end
      halves.push_back({4'(random_word()), peaks[i]});
      keeps.push_back(4'hF);
    end
    if (halves.size() == 0 || (style == 1 && chance(30))) begin
      halves.push_back(random_word());
      keeps.push_back((style == 1) ? partial_keep() : 4'h0);
    end
    if (halves.size() % 2 == 1) begin
      halves.push_back(random_word());
      keeps.push_back((style == 1) ? partial_keep() : 4'h0);
    end

    first = beats.size();
    count = halves.size() / 2;
    for (int b = 0; b < count; b++) begin
      logic [63:0] data;
      logic [7:0]  keep;
      logic        user;
      data = {halves[2*b+1], halves[2*b]};
      keep = {keeps[2*b+1], keeps[2*b]};
      user = 1'b0;
      if (b == 0 && frame_start) begin
        data[31:28] = tag;
        user        = 1'b1;
      end
      if (misplaced > 0 && b == misplaced) begin
        user = 1'b1;
      end
      beats.push_back(make_beat(user, b == count - 1, keep, data));
    end
  endfunction

endpackage
