// ------------------------------------------------------------------
// pallene_rvs.sv
// Three-slope range-velocity solver, top level
// ------------------------------------------------------------------

module pallene_rvs #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  input  logic [63:0] s_axis_a_tdata,
  input  logic [7:0]  s_axis_a_tkeep,
  input  logic        s_axis_a_tuser,
  input  logic        s_axis_a_tlast,
  input  logic        s_axis_a_tvalid,
  output logic        s_axis_a_tready,

  input  logic [63:0] s_axis_b_tdata,
  input  logic [7:0]  s_axis_b_tkeep,
  input  logic        s_axis_b_tuser,
  input  logic        s_axis_b_tlast,
  input  logic        s_axis_b_tvalid,
  output logic        s_axis_b_tready,

  input  logic [63:0] s_axis_c_tdata,
  input  logic [7:0]  s_axis_c_tkeep,
  input  logic        s_axis_c_tuser,
  input  logic        s_axis_c_tlast,
  input  logic        s_axis_c_tvalid,
  output logic        s_axis_c_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets and test
  // ------------------------------------------------------------------

  logic rst_core;
  logic rst_apb;
  logic rst_core_ports;
  logic rst_apb_ports;

  pallene_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core),
    .rst_ports (rst_core_ports)
  );

  pallene_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n     (rst_apb_n),
    .test_mode (test_mode),
    .rst       (rst_apb),
    .rst_ports (rst_apb_ports)
  );

  // The chains are stitched after placement and drive these pins then.
  assign scan_out = 17'd0;

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  logic        commit_request;
  logic        commit_ack;
  logic        hold;
  logic        idle;
  logic        flags_clear;
  logic        copy_load;
  logic [12:0] flags;

  logic        transfer_enable;
  logic [17:0] transfer_k_a;
  logic [17:0] transfer_k_b;
  logic [15:0] transfer_k_0;
  logic [15:0] transfer_dist_window;
  logic [7:0]  transfer_weight;
  logic [17:0] transfer_k_ra;
  logic [17:0] transfer_k_rb;
  logic [17:0] transfer_k_va;
  logic [17:0] transfer_k_vb;
  logic [15:0] transfer_range_min;
  logic [15:0] transfer_range_max;
  logic [15:0] transfer_vel_min;
  logic [15:0] transfer_vel_max;
  logic        transfer_clear_flags;

  logic        cfg_enable;
  logic [17:0] cfg_k_a;
  logic [17:0] cfg_k_b;
  logic [15:0] cfg_k_0;
  logic [15:0] cfg_dist_window;
  logic [7:0]  cfg_weight;
  logic [17:0] cfg_k_ra;
  logic [17:0] cfg_k_rb;
  logic [17:0] cfg_k_va;
  logic [17:0] cfg_k_vb;
  logic [15:0] cfg_range_min;
  logic [15:0] cfg_range_max;
  logic [15:0] cfg_vel_min;
  logic [15:0] cfg_vel_max;

  pallene_apb_regs u_apb_regs (
    .clk                  (clk_apb),
    .rst                  (rst_apb),
    .rst_port             (rst_apb_ports),
    .scan_en              (scan_en),
    .paddr                (apb_paddr),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .pwdata               (apb_pwdata),
    .pstrb                (apb_pstrb),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .commit_request       (commit_request),
    .commit_ack           (commit_ack),
    .core_enable          (cfg_enable),
    .core_flags           (flags),
    .transfer_enable      (transfer_enable),
    .transfer_k_a         (transfer_k_a),
    .transfer_k_b         (transfer_k_b),
    .transfer_k_0         (transfer_k_0),
    .transfer_dist_window (transfer_dist_window),
    .transfer_weight      (transfer_weight),
    .transfer_k_ra        (transfer_k_ra),
    .transfer_k_rb        (transfer_k_rb),
    .transfer_k_va        (transfer_k_va),
    .transfer_k_vb        (transfer_k_vb),
    .transfer_range_min   (transfer_range_min),
    .transfer_range_max   (transfer_range_max),
    .transfer_vel_min     (transfer_vel_min),
    .transfer_vel_max     (transfer_vel_max),
    .transfer_clear_flags (transfer_clear_flags)
  );

  pallene_config_sync u_config_sync (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .commit_request       (commit_request),
    .commit_ack           (commit_ack),
    .idle                 (idle),
    .hold                 (hold),
    .flags_clear          (flags_clear),
    .copy_load            (copy_load),
    .transfer_enable      (transfer_enable),
    .transfer_k_a         (transfer_k_a),
    .transfer_k_b         (transfer_k_b),
    .transfer_k_0         (transfer_k_0),
    .transfer_dist_window (transfer_dist_window),
    .transfer_weight      (transfer_weight),
    .transfer_k_ra        (transfer_k_ra),
    .transfer_k_rb        (transfer_k_rb),
    .transfer_k_va        (transfer_k_va),
    .transfer_k_vb        (transfer_k_vb),
    .transfer_range_min   (transfer_range_min),
    .transfer_range_max   (transfer_range_max),
    .transfer_vel_min     (transfer_vel_min),
    .transfer_vel_max     (transfer_vel_max),
    .transfer_clear_flags (transfer_clear_flags),
    .cfg_enable           (cfg_enable),
    .cfg_k_a              (cfg_k_a),
    .cfg_k_b              (cfg_k_b),
    .cfg_k_0              (cfg_k_0),
    .cfg_dist_window      (cfg_dist_window),
    .cfg_weight           (cfg_weight),
    .cfg_k_ra             (cfg_k_ra),
    .cfg_k_rb             (cfg_k_rb),
    .cfg_k_va             (cfg_k_va),
    .cfg_k_vb             (cfg_k_vb),
    .cfg_range_min        (cfg_range_min),
    .cfg_range_max        (cfg_range_max),
    .cfg_vel_min          (cfg_vel_min),
    .cfg_vel_max          (cfg_vel_max)
  );

  // ------------------------------------------------------------------
  // Ingress and banks
  // ------------------------------------------------------------------

  logic [2:0][63:0]        in_tdata;
  logic [2:0][7:0]         in_tkeep;
  logic [2:0]              in_tuser;
  logic [2:0]              in_tlast;
  logic [2:0]              in_tvalid;
  logic [2:0]              in_tready;

  logic [2:0][1:0]         bank_empty;
  logic [2:0]              open_pulse;
  logic [2:0]              open_bank;
  logic [2:0][3:0]         open_tag;
  logic [2:0]              close_pulse;
  logic [2:0]              close_bank;
  logic [2:0][1:0]         bank_write;
  logic [2:0][5:0]         bank_address;
  logic [2:0][255:0]       bank_write_data;
  logic [2:0][1:0][255:0]  bank_read_data;
  logic [2:0]              read_bank;
  logic                    read_enable;
  logic [5:0]              read_address;

  assign in_tdata  = {s_axis_c_tdata,  s_axis_b_tdata,  s_axis_a_tdata};
  assign in_tkeep  = {s_axis_c_tkeep,  s_axis_b_tkeep,  s_axis_a_tkeep};
  assign in_tuser  = {s_axis_c_tuser,  s_axis_b_tuser,  s_axis_a_tuser};
  assign in_tlast  = {s_axis_c_tlast,  s_axis_b_tlast,  s_axis_a_tlast};
  assign in_tvalid = {s_axis_c_tvalid, s_axis_b_tvalid, s_axis_a_tvalid};

  assign s_axis_a_tready = in_tready[0];
  assign s_axis_b_tready = in_tready[1];
  assign s_axis_c_tready = in_tready[2];

  for (genvar s = 0; s < 3; s++) begin : g_slope
    pallene_ingress u_ingress (
      .clk          (clk_core),
      .rst          (rst_core),
      .rst_port     (rst_core_ports),
      .scan_en      (scan_en),
      .s_tdata      (in_tdata[s]),
      .s_tkeep      (in_tkeep[s]),
      .s_tuser      (in_tuser[s]),
      .s_tlast      (in_tlast[s]),
      .s_tvalid     (in_tvalid[s]),
      .s_tready     (in_tready[s]),
      .bank_empty   (bank_empty[s]),
      .open_pulse   (open_pulse[s]),
      .open_bank    (open_bank[s]),
      .open_tag     (open_tag[s]),
      .close_pulse  (close_pulse[s]),
      .close_bank   (close_bank[s]),
      .bank_write   (bank_write[s]),
      .bank_address (bank_address[s]),
      .bank_data    (bank_write_data[s]),
      .flags_clear  (flags_clear),
      .flags        (flags[4*s +: 4])
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank
      pallene_sram_bank u_bank (
        .clk           (clk_core),
        .scan_en       (scan_en),
        .write_enable  (bank_write[s][b]),
        .write_address (bank_address[s]),
        .write_data    (bank_write_data[s]),
        .read_enable   (read_enable & (read_bank[s] == 1'(b))),
        .read_address  (read_address),
        .read_data     (bank_read_data[s][b])
      );
    end
  end

  // ------------------------------------------------------------------
  // Frame control and loader
  // ------------------------------------------------------------------

  logic              frame_active;
  logic              frame_done;
  logic              grant_pulse;
  logic [3:0]        grant_tag;
  logic              word_read;
  logic              pixel_written;
  logic [2:0][231:0] pixel_word;

  pallene_frame_ctrl u_frame_ctrl (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .open_pulse   (open_pulse),
    .open_bank    (open_bank),
    .open_tag     (open_tag),
    .close_pulse  (close_pulse),
    .close_bank   (close_bank),
    .bank_empty   (bank_empty),
    .enable       (cfg_enable),
    .hold         (hold),
    .frame_done   (frame_done),
    .frame_active (frame_active),
    .grant_pulse  (grant_pulse),
    .grant_tag    (grant_tag),
    .read_bank    (read_bank),
    .flags_clear  (flags_clear),
    .tag_mismatch (flags[12])
  );

  pallene_pixel_loader #(.LANES(LANES)) u_loader (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .frame_active  (frame_active),
    .grant_pulse   (grant_pulse),
    .frame_done    (frame_done),
    .read_bank     (read_bank),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bank_data     (bank_read_data),
    .word_read     (word_read),
    .pixel_written (pixel_written),
    .idle          (idle),
    .pixel_word    (pixel_word)
  );

  // ------------------------------------------------------------------
  // Broadcast and lanes
  // ------------------------------------------------------------------

  logic [LANES-1:0]            lane_in_active;
  logic [LANES-1:0]            lane_in_first;
  logic [LANES-1:0]            lane_in_last;
  logic [LANES-1:0]            lane_in_pair;
  logic [LANES-1:0][15:0]      lane_in_a_term;
  logic [LANES-1:0][15:0]      lane_in_a_bin;
  logic [LANES-1:0][15:0]      lane_in_b_bin;
  logic [LANES-1:0][11:0]      lane_in_mag_a;
  logic [LANES-1:0][11:0]      lane_in_mis_ab;
  logic [LANES-1:0][7:0][15:0] lane_in_c_bin;
  logic [LANES-1:0][7:0][11:0] lane_in_c_mag;
  logic [LANES-1:0][7:0]       lane_in_c_valid;
  logic [LANES-1:0][17:0]      lane_k_b;
  logic [LANES-1:0][15:0]      lane_dist_window;
  logic [LANES-1:0][7:0]       lane_weight;

  logic [LANES-1:0]            lane_out_active;
  logic [LANES-1:0]            lane_out_first;
  logic [LANES-1:0]            lane_out_last;
  logic [LANES-1:0][pallene_pkg::ACCEPT_COPIES-1:0] lane_out_accept;
  logic [LANES-1:0][15:0]      lane_out_score;
  logic [LANES-1:0][1:0]       lane_out_u;
  logic [LANES-1:0][15:0]      lane_out_a_bin;
  logic [LANES-1:0][15:0]      lane_out_b_bin;

  pallene_broadcast #(.LANES(LANES)) u_broadcast (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .read_issue       (read_enable),
    .pixel_word       (pixel_word),
    .cfg_k_a          (cfg_k_a),
    .cfg_k_0          (cfg_k_0),
    .cfg_k_b          (cfg_k_b),
    .cfg_dist_window  (cfg_dist_window),
    .cfg_weight       (cfg_weight),
    .copy_load        (copy_load),
    .lane_active      (lane_in_active),
    .lane_first       (lane_in_first),
    .lane_last        (lane_in_last),
    .lane_pair        (lane_in_pair),
    .lane_a_term      (lane_in_a_term),
    .lane_a_bin       (lane_in_a_bin),
    .lane_b_bin       (lane_in_b_bin),
    .lane_mag_a       (lane_in_mag_a),
    .lane_mis_ab      (lane_in_mis_ab),
    .lane_c_bin       (lane_in_c_bin),
    .lane_c_mag       (lane_in_c_mag),
    .lane_c_valid     (lane_in_c_valid),
    .lane_k_b         (lane_k_b),
    .lane_dist_window (lane_dist_window),
    .lane_weight      (lane_weight)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Only the lane that leads a pair at the selector gates result bits
    // with its accept, so only that lane carries the extra copies.
    localparam int COPIES = (l % 2 == 0 && l + 1 < LANES) ? pallene_pkg::ACCEPT_COPIES : 1;

    logic [COPIES-1:0] accept;

    pallene_lane #(.ACCEPT_COPIES(COPIES)) u_lane (
      .clk             (clk_core),
      .rst             (rst_core),
      .scan_en         (scan_en),
      .in_active       (lane_in_active[l]),
      .in_first        (lane_in_first[l]),
      .in_last         (lane_in_last[l]),
      .in_pair         (lane_in_pair[l]),
      .in_a_term       (lane_in_a_term[l]),
      .in_a_bin        (lane_in_a_bin[l]),
      .in_b_bin        (lane_in_b_bin[l]),
      .in_mag_a        (lane_in_mag_a[l]),
      .in_mis_ab       (lane_in_mis_ab[l]),
      .in_c_bin        (lane_in_c_bin[l]),
      .in_c_mag        (lane_in_c_mag[l]),
      .in_c_valid      (lane_in_c_valid[l]),
      .cfg_k_b         (lane_k_b[l]),
      .cfg_dist_window (lane_dist_window[l]),
      .cfg_weight      (lane_weight[l]),
      .copy_load       (copy_load),
      .out_active      (lane_out_active[l]),
      .out_first       (lane_out_first[l]),
      .out_last        (lane_out_last[l]),
      .out_accept      (accept),
      .out_score       (lane_out_score[l]),
      .out_u           (lane_out_u[l]),
      .out_a_bin       (lane_out_a_bin[l]),
      .out_b_bin       (lane_out_b_bin[l])
    );

    assign lane_out_accept[l] = pallene_pkg::ACCEPT_COPIES'(accept);
  end

  // ------------------------------------------------------------------
  // Selection, conversion and egress
  // ------------------------------------------------------------------

  logic             result_valid;
  logic [1:0]       result_exists;
  logic [1:0][15:0] result_score;
  logic [1:0][1:0]  result_u;
  logic [1:0][15:0] result_a_bin;
  logic [1:0][15:0] result_b_bin;
  logic             queue_write;
  logic [63:0]      queue_data;

  pallene_best_two #(.LANES(LANES)) u_best_two (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .lane_active   (lane_out_active),
    .lane_first    (lane_out_first),
    .lane_last     (lane_out_last),
    .lane_accept   (lane_out_accept),
    .lane_score    (lane_out_score),
    .lane_u        (lane_out_u),
    .lane_a_bin    (lane_out_a_bin),
    .lane_b_bin    (lane_out_b_bin),
    .result_valid  (result_valid),
    .result_exists (result_exists),
    .result_score  (result_score),
    .result_u      (result_u),
    .result_a_bin  (result_a_bin),
    .result_b_bin  (result_b_bin)
  );

  pallene_target_solver u_target_solver (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_exists (result_exists),
    .result_score  (result_score),
    .result_u      (result_u),
    .result_a_bin  (result_a_bin),
    .result_b_bin  (result_b_bin),
    .cfg_k_ra      (cfg_k_ra),
    .cfg_k_rb      (cfg_k_rb),
    .cfg_k_va      (cfg_k_va),
    .cfg_k_vb      (cfg_k_vb),
    .cfg_range_min (cfg_range_min),
    .cfg_range_max (cfg_range_max),
    .cfg_vel_min   (cfg_vel_min),
    .cfg_vel_max   (cfg_vel_max),
    .grant_pulse   (grant_pulse),
    .grant_tag     (grant_tag),
    .queue_write   (queue_write),
    .queue_data    (queue_data),
    .pixel_written (pixel_written)
  );

  pallene_egress u_egress (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .queue_write (queue_write),
    .queue_data  (queue_data),
    .word_read   (word_read),
    .m_tdata     (m_axis_tdata),
    .m_tlast     (m_axis_tlast),
    .m_tvalid    (m_axis_tvalid),
    .m_tready    (m_axis_tready)
  );

endmodule
