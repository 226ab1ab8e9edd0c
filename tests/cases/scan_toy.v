module scan_toy (core_clk,
    core_rst_n,
    lite_rst_n,
    lite_en,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input core_clk;
 input core_rst_n;
 input lite_rst_n;
 input lite_en;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [3:0] data_in;
 output [1:0] data_out;

 wire clknet_0;
 wire lite_clk;
 wire lite_clk_n;
 wire lite_clk_leaf;
 wire \u_gated.data_clk ;
 wire \u_gated.enable ;
 wire se_0;
 wire se_1;
 wire si_0;
 wire si_0_hold;
 wire si_2_inv;
 wire si_2;
 wire one;
 wire zero;
 wire test_mode_n;
 wire core_rst_int_n;
 wire lite_rst_int_n;
 wire \u_core_reset.stage_a0_qn ;
 wire \u_core_reset.stage_a1_qn ;
 wire \u_core_reset.stage_b0_qn ;
 wire \u_core_reset.stage_b1_qn ;
 wire \u_lite_reset.stage_a0_qn ;
 wire \u_lite_reset.stage_a1_qn ;
 wire \u_lite_reset.stage_b0_qn ;
 wire \u_lite_reset.stage_b1_qn ;
 wire [4:0] \u_pipe.stage_qn ;
 wire [4:0] \u_pipe.stage_d ;
 wire [4:0] \u_gated.data_qn ;
 wire \u_gated.data_d4 ;
 wire [3:0] \u_csr.ctrl_qn ;
 wire [3:0] \u_csr.ctrl_d ;
 wire [3:0] \u_count.value_qn ;
 wire [3:0] \u_count.value_d ;
 wire [45:0] \u_tags.rdata ;

 // CLOCKS
 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0));
 ICGx1_ASAP7_75t_L \u_gated.u_clock_gate.u_icg  (.CLK(clknet_0),
    .ENA(\u_gated.enable ),
    .SE(scan_en),
    .GCLK(\u_gated.data_clk ));
 ICGx1_ASAP7_75t_L \u_lite_clock.u_icg  (.CLK(core_clk),
    .ENA(lite_en),
    .SE(scan_en),
    .GCLK(lite_clk));
 CKINVDCx5p33_ASAP7_75t_L clkinv_0_lite_clk (.A(lite_clk),
    .Y(lite_clk_n));
 CKINVDCx5p33_ASAP7_75t_L clkinv_1_lite_clk (.A(lite_clk_n),
    .Y(lite_clk_leaf));

 // SCAN ENABLE AND TIES
 BUFx2_ASAP7_75t_L se_buf_0 (.A(scan_en),
    .Y(se_0));
 BUFx2_ASAP7_75t_SL se_buf_1 (.A(scan_en),
    .Y(se_1));
 TIEHIx1_ASAP7_75t_L tie_hi (.H(one));
 TIELOx1_ASAP7_75t_L tie_lo (.L(zero));

 // RESET SYNCHRONISERS
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.u_sync_a0  (.CLK(clknet_0),
    .D(one),
    .QN(\u_core_reset.stage_a0_qn ),
    .RESETN(core_rst_n),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.u_sync_a1  (.CLK(clknet_0),
    .D(\u_core_reset.stage_a0_qn ),
    .QN(\u_core_reset.stage_a1_qn ),
    .RESETN(one),
    .SETN(core_rst_n));
 DFFHQNx1_ASAP7_75t_L \u_core_reset.u_sync_b0  (.CLK(clknet_0),
    .D(\u_core_reset.stage_a1_qn ),
    .QN(\u_core_reset.stage_b0_qn ));
 DFFHQNx1_ASAP7_75t_L \u_core_reset.u_sync_b1  (.CLK(clknet_0),
    .D(\u_core_reset.stage_b0_qn ),
    .QN(\u_core_reset.stage_b1_qn ));
 DFFASRHQNx1_ASAP7_75t_L \u_lite_reset.u_sync_a0  (.CLK(lite_clk_leaf),
    .D(one),
    .QN(\u_lite_reset.stage_a0_qn ),
    .RESETN(lite_rst_n),
    .SETN(one));
 DFFASRHQNx1_ASAP7_75t_L \u_lite_reset.u_sync_a1  (.CLK(lite_clk_leaf),
    .D(\u_lite_reset.stage_a0_qn ),
    .QN(\u_lite_reset.stage_a1_qn ),
    .RESETN(one),
    .SETN(lite_rst_n));
 DFFHQNx1_ASAP7_75t_L \u_lite_reset.u_sync_b0  (.CLK(lite_clk_leaf),
    .D(\u_lite_reset.stage_a1_qn ),
    .QN(\u_lite_reset.stage_b0_qn ));
 DFFHQNx1_ASAP7_75t_L \u_lite_reset.u_sync_b1  (.CLK(lite_clk_leaf),
    .D(\u_lite_reset.stage_b0_qn ),
    .QN(\u_lite_reset.stage_b1_qn ));
 INVx1_ASAP7_75t_L test_mode_inv (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_L \u_core_reset.bypass  (.A1(test_mode),
    .A2(core_rst_n),
    .B1(test_mode_n),
    .B2(\u_core_reset.stage_b1_qn ),
    .Y(core_rst_int_n));
 AO22x1_ASAP7_75t_L \u_lite_reset.bypass  (.A1(test_mode),
    .A2(lite_rst_n),
    .B1(test_mode_n),
    .B2(\u_lite_reset.stage_b1_qn ),
    .Y(lite_rst_int_n));

 // CHAIN 0, CORE CLOCK, HOLD BUFFER ON SI
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(si_0));
 AND2x2_ASAP7_75t_L _10_ (.A(data_in[0]),
    .B(core_rst_int_n),
    .Y(\u_pipe.stage_d [0]));
 NAND2xp33_ASAP7_75t_L _11_ (.A(\u_pipe.stage_qn [0]),
    .B(data_in[1]),
    .Y(\u_pipe.stage_d [1]));
 XOR2xp5_ASAP7_75t_L _12_ (.A(\u_pipe.stage_qn [1]),
    .B(data_in[2]),
    .Y(\u_pipe.stage_d [2]));
 INVx1_ASAP7_75t_SL _13_ (.A(\u_pipe.stage_qn [2]),
    .Y(\u_pipe.stage_d [3]));
 AO21x1_ASAP7_75t_L _14_ (.A1(\u_pipe.stage_qn [3]),
    .A2(data_in[3]),
    .B(\u_tags.rdata [0]),
    .Y(\u_pipe.stage_d [4]));
 SDFHx1_ASAP7_75t_L \u_pipe.stage_q[0]$_DFF_P_  (.CLK(clknet_0),
    .D(\u_pipe.stage_d [0]),
    .QN(\u_pipe.stage_qn [0]),
    .SE(se_0),
    .SI(si_0));
 SDFHx1_ASAP7_75t_L \u_pipe.stage_q[1]$_DFF_P_  (.CLK(clknet_0),
    .D(\u_pipe.stage_d [1]),
    .QN(\u_pipe.stage_qn [1]),
    .SE(se_0),
    .SI(\u_pipe.stage_qn [0]));
 HB1xp67_ASAP7_75t_L hold1 (.A(\u_pipe.stage_qn [1]),
    .Y(si_0_hold));
 SDFHx1_ASAP7_75t_L \u_pipe.stage_q[2]$_DFF_P_  (.CLK(clknet_0),
    .D(\u_pipe.stage_d [2]),
    .QN(\u_pipe.stage_qn [2]),
    .SE(se_0),
    .SI(si_0_hold));
 SDFHx1_ASAP7_75t_L \u_pipe.stage_q[3]$_DFF_P_  (.CLK(clknet_0),
    .D(\u_pipe.stage_d [3]),
    .QN(\u_pipe.stage_qn [3]),
    .SE(se_0),
    .SI(\u_pipe.stage_qn [2]));
 SDFHx1_ASAP7_75t_L \u_pipe.stage_q[4]$_DFF_P_  (.CLK(clknet_0),
    .D(\u_pipe.stage_d [4]),
    .QN(\u_pipe.stage_qn [4]),
    .SE(se_0),
    .SI(\u_pipe.stage_qn [3]));
 BUFx2_ASAP7_75t_L output1 (.A(\u_pipe.stage_qn [4]),
    .Y(scan_out[0]));

 // CHAIN 1, GATED CLOCK, MIXED DRIVES AND FLAVOURS
 OR2x2_ASAP7_75t_L _20_ (.A(data_in[1]),
    .B(data_in[2]),
    .Y(\u_gated.enable ));
 OAI21xp33_ASAP7_75t_L _21_ (.A1(data_in[0]),
    .A2(data_in[1]),
    .B(core_rst_int_n),
    .Y(\u_gated.data_d4 ));
 SDFHx2_ASAP7_75t_L \u_gated.data_q[0]$_DFFE_PP_  (.CLK(\u_gated.data_clk ),
    .D(data_in[0]),
    .QN(\u_gated.data_qn [0]),
    .SE(se_0),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \u_gated.data_q[1]$_DFFE_PP_  (.CLK(\u_gated.data_clk ),
    .D(data_in[1]),
    .QN(\u_gated.data_qn [1]),
    .SE(se_0),
    .SI(\u_gated.data_qn [0]));
 SDFHx1_ASAP7_75t_L \u_gated.data_q[2]$_DFFE_PP_  (.CLK(\u_gated.data_clk ),
    .D(data_in[2]),
    .QN(\u_gated.data_qn [2]),
    .SE(se_0),
    .SI(\u_gated.data_qn [1]));
 SDFHx4_ASAP7_75t_L \u_gated.data_q[3]$_DFFE_PP_  (.CLK(\u_gated.data_clk ),
    .D(data_in[3]),
    .QN(\u_gated.data_qn [3]),
    .SE(se_0),
    .SI(\u_gated.data_qn [2]));
 SDFHx1_ASAP7_75t_L \u_gated.data_q[4]$_DFFE_PP_  (.CLK(\u_gated.data_clk ),
    .D(\u_gated.data_d4 ),
    .QN(\u_gated.data_qn [4]),
    .SE(se_0),
    .SI(\u_gated.data_qn [3]));
 BUFx2_ASAP7_75t_L output2 (.A(\u_gated.data_qn [4]),
    .Y(scan_out[1]));

 // CHAIN 2, LITE CLOCK, INVERTER PAIR ON SI
 AND2x2_ASAP7_75t_L _30_ (.A(data_in[0]),
    .B(lite_rst_int_n),
    .Y(\u_csr.ctrl_d [0]));
 NOR2xp33_ASAP7_75t_L _31_ (.A(\u_csr.ctrl_qn [0]),
    .B(data_in[3]),
    .Y(\u_csr.ctrl_d [1]));
 AND2x2_ASAP7_75t_L _32_ (.A(\u_csr.ctrl_qn [1]),
    .B(lite_rst_int_n),
    .Y(\u_csr.ctrl_d [2]));
 XOR2xp5_ASAP7_75t_L _33_ (.A(\u_csr.ctrl_qn [2]),
    .B(\u_tags.rdata [1]),
    .Y(\u_csr.ctrl_d [3]));
 SDFHx1_ASAP7_75t_L \u_csr.ctrl_q[0]$_SDFF_PN0_  (.CLK(lite_clk_leaf),
    .D(\u_csr.ctrl_d [0]),
    .QN(\u_csr.ctrl_qn [0]),
    .SE(se_1),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_L si_inv_0 (.A(\u_csr.ctrl_qn [0]),
    .Y(si_2_inv));
 INVx1_ASAP7_75t_L si_inv_1 (.A(si_2_inv),
    .Y(si_2));
 SDFHx1_ASAP7_75t_L \u_csr.ctrl_q[1]$_SDFF_PN0_  (.CLK(lite_clk_leaf),
    .D(\u_csr.ctrl_d [1]),
    .QN(\u_csr.ctrl_qn [1]),
    .SE(se_1),
    .SI(si_2));
 SDFHx1_ASAP7_75t_L \u_csr.ctrl_q[2]$_SDFF_PN0_  (.CLK(lite_clk_leaf),
    .D(\u_csr.ctrl_d [2]),
    .QN(\u_csr.ctrl_qn [2]),
    .SE(se_1),
    .SI(\u_csr.ctrl_qn [1]));
 SDFHx1_ASAP7_75t_L \u_csr.ctrl_q[3]$_SDFF_PN0_  (.CLK(lite_clk_leaf),
    .D(\u_csr.ctrl_d [3]),
    .QN(\u_csr.ctrl_qn [3]),
    .SE(se_1),
    .SI(\u_csr.ctrl_qn [2]));
 BUFx2_ASAP7_75t_L output3 (.A(\u_csr.ctrl_qn [3]),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L output4 (.A(\u_csr.ctrl_qn [3]),
    .Y(data_out[1]));

 // CHAIN 3, CORE CLOCK, NO PORT BUFFERS
 XOR2xp5_ASAP7_75t_L _40_ (.A(\u_count.value_qn [0]),
    .B(core_rst_int_n),
    .Y(\u_count.value_d [0]));
 XOR2xp5_ASAP7_75t_L _41_ (.A(\u_count.value_qn [1]),
    .B(\u_count.value_qn [0]),
    .Y(\u_count.value_d [1]));
 XOR2xp5_ASAP7_75t_SL _42_ (.A(\u_count.value_qn [2]),
    .B(\u_count.value_qn [1]),
    .Y(\u_count.value_d [2]));
 NAND2xp33_ASAP7_75t_L _43_ (.A(\u_count.value_qn [3]),
    .B(\u_count.value_qn [2]),
    .Y(\u_count.value_d [3]));
 SDFHx3_ASAP7_75t_L \u_count.value_q[0]$_SDFF_PN0_  (.CLK(clknet_0),
    .D(\u_count.value_d [0]),
    .QN(\u_count.value_qn [0]),
    .SE(se_1),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_count.value_q[1]$_SDFF_PN0_  (.CLK(clknet_0),
    .D(\u_count.value_d [1]),
    .QN(\u_count.value_qn [1]),
    .SE(se_1),
    .SI(\u_count.value_qn [0]));
 SDFHx1_ASAP7_75t_SL \u_count.value_q[2]$_SDFF_PN0_  (.CLK(clknet_0),
    .D(\u_count.value_d [2]),
    .QN(\u_count.value_qn [2]),
    .SE(se_1),
    .SI(\u_count.value_qn [1]));
 SDFHx1_ASAP7_75t_L \u_count.value_q[3]$_SDFF_PN0_  (.CLK(clknet_0),
    .D(\u_count.value_d [3]),
    .QN(\u_count.value_qn [3]),
    .SE(se_1),
    .SI(\u_count.value_qn [2]));
 BUFx2_ASAP7_75t_L output5 (.A(\u_count.value_qn [0]),
    .Y(data_out[0]));
 assign scan_out[3] = \u_count.value_qn [3];

 // MACRO
 fakeregfile_32x46 \u_tags.u_ram  (.rclk(clknet_0),
    .ren_in(data_in[0]),
    .raddr_in({data_in[3:0], data_in[1]}),
    .rdata_out(\u_tags.rdata ),
    .wclk(clknet_0),
    .wen_in(data_in[2]),
    .waddr_in({data_in[0], data_in[3:0]}),
    .wdata_in({\u_pipe.stage_qn , \u_gated.data_qn , {36{data_in[3]}}}),
    .wmask_in({{45{one}}, zero}));

 // PHYSICAL ONLY
 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 FILLER_ASAP7_75t_L FILLER_0_0 ();
 DECAPx1_ASAP7_75t_L FILLER_0_1 ();
endmodule
