// ------------------------------------------------------------------
// scan_stuck_enable.v
// Two-flop chains, one flop with its scan enable tied low
// ------------------------------------------------------------------

module pallene_rvs (clk_core,
    clk_apb,
    rst_core_n,
    rst_apb_n,
    s_axis_a_tuser,
    s_axis_b_tuser,
    s_axis_c_tuser,
    s_axis_a_tlast,
    s_axis_b_tlast,
    s_axis_c_tlast,
    s_axis_a_tvalid,
    s_axis_b_tvalid,
    s_axis_c_tvalid,
    m_axis_tready,
    apb_psel,
    apb_penable,
    apb_pwrite,
    scan_en,
    test_mode,
    s_axis_a_tready,
    s_axis_b_tready,
    s_axis_c_tready,
    m_axis_tlast,
    m_axis_tvalid,
    apb_pready,
    apb_pslverr,
    s_axis_a_tdata,
    s_axis_b_tdata,
    s_axis_c_tdata,
    s_axis_a_tkeep,
    s_axis_b_tkeep,
    s_axis_c_tkeep,
    apb_paddr,
    apb_pwdata,
    apb_pstrb,
    scan_in,
    m_axis_tdata,
    apb_prdata,
    scan_out);
 input clk_core;
 input clk_apb;
 input rst_core_n;
 input rst_apb_n;
 input s_axis_a_tuser;
 input s_axis_b_tuser;
 input s_axis_c_tuser;
 input s_axis_a_tlast;
 input s_axis_b_tlast;
 input s_axis_c_tlast;
 input s_axis_a_tvalid;
 input s_axis_b_tvalid;
 input s_axis_c_tvalid;
 input m_axis_tready;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input scan_en;
 input test_mode;
 output s_axis_a_tready;
 output s_axis_b_tready;
 output s_axis_c_tready;
 output m_axis_tlast;
 output m_axis_tvalid;
 output apb_pready;
 output apb_pslverr;
 input [63:0] s_axis_a_tdata;
 input [63:0] s_axis_b_tdata;
 input [63:0] s_axis_c_tdata;
 input [7:0] s_axis_a_tkeep;
 input [7:0] s_axis_b_tkeep;
 input [7:0] s_axis_c_tkeep;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 input [3:0] apb_pstrb;
 input [16:0] scan_in;
 output [63:0] m_axis_tdata;
 output [31:0] apb_prdata;
 output [16:0] scan_out;

 wire gated_clk;
 wire chain_0_first;
 wire chain_0_second;
 wire chain_1_first;
 wire chain_1_second;
 wire chain_2_first;
 wire chain_2_second;
 wire chain_3_first;
 wire chain_3_second;
 wire chain_4_first;
 wire chain_4_second;
 wire chain_5_first;
 wire chain_5_second;
 wire chain_6_first;
 wire chain_6_second;
 wire chain_7_first;
 wire chain_7_second;
 wire chain_8_first;
 wire chain_8_second;
 wire chain_9_first;
 wire chain_9_second;
 wire chain_10_first;
 wire chain_10_second;
 wire chain_11_first;
 wire chain_11_second;
 wire chain_12_first;
 wire chain_12_second;
 wire chain_13_first;
 wire chain_13_second;
 wire chain_14_first;
 wire chain_14_second;
 wire chain_15_first;
 wire chain_15_second;
 wire chain_16_first;
 wire chain_16_second;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core),
    .ENA(apb_psel),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_chain0.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_0_first),
    .D(s_axis_a_tdata[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_chain0.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_0_second),
    .D(s_axis_a_tdata[0]),
    .SE(scan_en),
    .SI(chain_0_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain_0_second),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_chain1.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_1_first),
    .D(s_axis_a_tdata[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \u_chain1.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_1_second),
    .D(s_axis_a_tdata[1]),
    .SE(scan_en),
    .SI(chain_1_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain_1_second),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_SL \u_chain2.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_2_first),
    .D(s_axis_a_tdata[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_chain2.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_2_second),
    .D(s_axis_a_tdata[2]),
    .SE(scan_en),
    .SI(chain_2_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain_2_second),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_3_first),
    .D(s_axis_a_tdata[3]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_chain3.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_3_second),
    .D(s_axis_a_tdata[3]),
    .SE(scan_en),
    .SI(chain_3_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(chain_3_second),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L \u_chain4.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_4_first),
    .D(s_axis_a_tdata[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_SL \u_chain4.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_4_second),
    .D(s_axis_a_tdata[4]),
    .SE(scan_en),
    .SI(chain_4_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(chain_4_second),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_SL \u_chain5.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_5_first),
    .D(s_axis_a_tdata[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_chain5.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_5_second),
    .D(1'b0),
    .SE(1'b0),
    .SI(chain_5_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(chain_5_second),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_chain6.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_6_first),
    .D(s_axis_a_tdata[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \u_chain6.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_6_second),
    .D(s_axis_a_tdata[6]),
    .SE(scan_en),
    .SI(chain_6_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(chain_6_second),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L \u_chain7.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_7_first),
    .D(s_axis_a_tdata[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_SL \u_chain7.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_7_second),
    .D(s_axis_a_tdata[7]),
    .SE(scan_en),
    .SI(chain_7_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(chain_7_second),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_SL \u_chain8.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_8_first),
    .D(s_axis_a_tdata[8]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_chain8.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_8_second),
    .D(s_axis_a_tdata[8]),
    .SE(scan_en),
    .SI(chain_8_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_8 (.A(chain_8_second),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_chain9.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_9_first),
    .D(s_axis_a_tdata[9]),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L \u_chain9.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_9_second),
    .D(s_axis_a_tdata[9]),
    .SE(scan_en),
    .SI(chain_9_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_9 (.A(chain_9_second),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L \u_chain10.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_10_first),
    .D(s_axis_a_tdata[10]),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_SL \u_chain10.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_10_second),
    .D(s_axis_a_tdata[10]),
    .SE(scan_en),
    .SI(chain_10_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_10 (.A(chain_10_second),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_SL \u_chain11.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_11_first),
    .D(s_axis_a_tdata[11]),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_chain11.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_11_second),
    .D(s_axis_a_tdata[11]),
    .SE(scan_en),
    .SI(chain_11_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_11 (.A(chain_11_second),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_chain12.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_12_first),
    .D(s_axis_a_tdata[12]),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L \u_chain12.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_12_second),
    .D(s_axis_a_tdata[12]),
    .SE(scan_en),
    .SI(chain_12_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_12 (.A(chain_12_second),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L \u_chain13.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_13_first),
    .D(s_axis_a_tdata[13]),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_SL \u_chain13.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_13_second),
    .D(s_axis_a_tdata[13]),
    .SE(scan_en),
    .SI(chain_13_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_13 (.A(chain_13_second),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_SL \u_chain14.bit_q[0]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_14_first),
    .D(s_axis_a_tdata[14]),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_chain14.bit_q[1]$_DFF_P_  (.CLK(clk_core),
    .QN(chain_14_second),
    .D(s_axis_a_tdata[14]),
    .SE(scan_en),
    .SI(chain_14_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_14 (.A(chain_14_second),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_chain15.bit_q[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_15_first),
    .D(s_axis_a_tdata[15]),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_L \u_chain15.bit_q[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(chain_15_second),
    .D(s_axis_a_tdata[15]),
    .SE(scan_en),
    .SI(chain_15_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_15 (.A(chain_15_second),
    .Y(scan_out[15]));
 SDFHx1_ASAP7_75t_L \u_chain16.bit_q[0]$_DFF_P_  (.CLK(clk_apb),
    .QN(chain_16_first),
    .D(s_axis_a_tdata[16]),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_SL \u_chain16.bit_q[1]$_DFF_P_  (.CLK(clk_apb),
    .QN(chain_16_second),
    .D(s_axis_a_tdata[16]),
    .SE(scan_en),
    .SI(chain_16_first));
 BUFx2_ASAP7_75t_R scan_out_buffer_16 (.A(chain_16_second),
    .Y(scan_out[16]));
endmodule
