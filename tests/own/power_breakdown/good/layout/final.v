module prx_chip (core_clk,
    afe_clk,
    din,
    dout);
 input core_clk;
 input afe_clk;
 input din;
 output dout;

 wire afe_clk_in;
 wire afe_net;
 wire clknet_0;
 wire core_clk_in;
 wire din_in;
 wire dout_core;
 wire fft_en;
 wire gclk;
 wire gclk_buf;
 wire hi;
 wire lo;
 wire n1;
 wire n2;
 wire n3;
 wire n5;
 wire n6;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire [1:0] ram_q;

 bondpad_70x70 IO_BOND_pad_core_clk (.pad(core_clk));
 sg13g2_IOPadIn pad_core_clk (.p2c(core_clk_in),
    .pad(core_clk));
 sg13g2_IOPadIn pad_afe_clk (.p2c(afe_clk_in),
    .pad(afe_clk));
 sg13g2_IOPadIn pad_din (.p2c(din_in),
    .pad(din));
 sg13g2_IOPadOut16mA pad_dout (.c2p(dout_core),
    .pad(dout));
 sg13g2_buf_1 core_clk_trunk0 (.A(core_clk_in),
    .X(clknet_0));
 sg13g2_inv_1 clkload0 (.A(clknet_0));
 sg13g2_slgcp_1 \u_core.u_fft.u_pipe_gate.u_gate  (.CLK(clknet_0),
    .GATE(fft_en),
    .SCE(lo),
    .GCLK(gclk));
 sg13g2_buf_1 \clkbuf_0_u_core.u_fft.u_pipe_gate.gclk  (.A(gclk),
    .X(gclk_buf));
 sg13g2_buf_1 afe_clkbuf (.A(afe_clk_in),
    .X(afe_net));
 sg13g2_sdfrbpq_1 \u_core.u_fft.stage_reg[0]  (.CLK(gclk_buf),
    .D(n1),
    .Q(q0),
    .RESET_B(hi),
    .SCD(n6),
    .SCE(lo));
 sg13g2_sdfrbpq_1 \u_core.u_fft.stage_reg[1]  (.CLK(gclk_buf),
    .D(n3),
    .Q(q3),
    .RESET_B(hi),
    .SCD(q0),
    .SCE(lo));
 sg13g2_sdfrbpq_1 \u_core.u_estimator.acc_reg[0]  (.CLK(clknet_0),
    .D(n2),
    .Q(q1),
    .RESET_B(hi),
    .SCD(q3),
    .SCE(lo));
 sg13g2_sdfrbpq_1 \u_core.u_estimator.acc_reg[1]  (.CLK(clknet_0),
    .D(n5),
    .Q(q4),
    .RESET_B(hi),
    .SCD(q1),
    .SCE(lo));
 sg13g2_sdfrbpq_1 \u_core.u_estimator.acc_reg[2]  (.CLK(clknet_0),
    .D(n5),
    .Q(q5),
    .RESET_B(hi),
    .SCD(q4),
    .SCE(lo));
 sg13g2_sdfrbpq_1 \u_core.u_estimator.enable_reg  (.CLK(clknet_0),
    .D(q1),
    .Q(fft_en),
    .RESET_B(hi),
    .SCD(n6),
    .SCE(lo));
 sg13g2_sdfrbpq_1 \u_core.u_afe_capture.sample_reg  (.CLK(afe_net),
    .D(din_in),
    .Q(q2),
    .RESET_B(hi),
    .SCD(lo),
    .SCE(lo));
 RM_IHPSG13_1P_512x16_c2_bm_bist \u_core.chan_est.u_macro  (.A_CLK(clknet_0),
    .A_BIST_CLK(lo),
    .A_DIN({q0,
    q1}),
    .A_DOUT({ram_q[1],
    ram_q[0]}));
 sg13g2_nand2_1 _000001_ (.A(q2),
    .B(ram_q[0]),
    .Y(n2));
 sg13g2_inv_1 _000002_ (.A(q1),
    .Y(n1));
 sg13g2_buf_1 _000003_ (.A(ram_q[1]),
    .X(n3));
 sg13g2_inv_1 _000004_ (.A(n3),
    .Y(n5));
 sg13g2_buf_1 _000006_ (.A(q4),
    .X(n6));
 sg13g2_buf_1 hold1 (.A(q3),
    .X(dout_core));
 sg13g2_sdfrbpq_1 spare_c01_flop0 (.CLK(lo),
    .D(lo),
    .RESET_B(hi),
    .SCD(lo),
    .SCE(lo));
 sg13g2_tielo \u_core.u_fft.stage_reg[0]_1  (.L_LO(lo));
 sg13g2_tiehi _000005_ (.L_HI(hi));
 sg13g2_antennanp ANTENNA_1 (.A(n1));
endmodule
