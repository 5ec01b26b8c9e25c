module eudora_sch (clk,
    hclk,
    rst_n,
    hresetn,
    scan_en,
    scan_mode,
    cmd_valid,
    cmd_ready,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input scan_mode;
 input cmd_valid;
 output cmd_ready;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_leaf;
 wire clk_gated;
 wire hclk_leaf;
 wire scan_en_buffered;
 wire scan_en_inverted;
 wire reset_n_test;
 wire tie_high;
 wire c0_0_qn;
 wire c0_0_delayed;
 wire c0_1_qn;
 wire c0_2_scan_d;
 wire c0_2_qn;
 wire c0_3_d;
 wire c0_3_qn;
 wire c1_0_qn;
 wire c1_1_qn;
 wire c1_2_qn;
 wire c2_0_qn;
 wire c2_1_qn;
 wire c2_2_qn;
 wire c2_floating;
 wire c3_0_qn;
 wire c3_0_inverted;
 wire c3_1_qn;
 wire c3_2_qn;

 // CLOCKS AND TEST CONTROLS
 BUFx4_ASAP7_75t_L clkbuf_clk (.A(clk),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_leaf),
    .ENA(cmd_valid),
    .SE(scan_en_buffered),
    .GCLK(clk_gated));
 BUFx4_ASAP7_75t_L clkbuf_hclk (.A(hclk),
    .Y(hclk_leaf));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 INVx2_ASAP7_75t_L scan_en_inverter (.A(scan_en),
    .Y(scan_en_inverted));
 OR2x2_ASAP7_75t_L reset_bypass (.A(rst_n),
    .B(scan_mode),
    .Y(reset_n_test));
 TIEHIx1_ASAP7_75t_L tie_cell (.H(tie_high));

 // CHAIN 0
 SDFHx1_ASAP7_75t_L c0_0_reg (.CLK(clk_leaf),
    .D(cmd_valid),
    .QN(c0_0_qn),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L hold_buffer (.A(c0_0_qn),
    .Y(c0_0_delayed));
 SDFHx2_ASAP7_75t_L c0_1_reg (.CLK(clk_gated),
    .D(c0_0_qn),
    .QN(c0_1_qn),
    .SE(scan_en_buffered),
    .SI(c0_0_delayed));
 AO22x1_ASAP7_75t_L c0_2_reg_scan_mux (.A1(scan_en),
    .A2(c0_1_qn),
    .B1(scan_en_inverted),
    .B2(c0_1_qn),
    .Y(c0_2_scan_d));
 DFFASRHQNx1_ASAP7_75t_L c0_2_reg (.CLK(clk_leaf),
    .D(c0_2_scan_d),
    .QN(c0_2_qn),
    .RESETN(reset_n_test),
    .SETN(tie_high));
 NAND2x1_ASAP7_75t_L c0_3_logic (.A(c0_1_qn),
    .B(c0_2_qn),
    .Y(c0_3_d));
 SDFHx1_ASAP7_75t_L c0_3_reg (.CLK(clk_leaf),
    .D(c0_3_d),
    .QN(c0_3_qn),
    .SE(scan_en_buffered),
    .SI(c0_2_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(c0_3_qn),
    .Y(scan_out[0]));

 // CHAIN 1, SI of c1_1 taken from chain 0
 SDFHx1_ASAP7_75t_L c1_0_reg (.CLK(clk_leaf),
    .D(c0_3_qn),
    .QN(c1_0_qn),
    .SE(scan_en_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L c1_1_reg (.CLK(clk_leaf),
    .D(c1_0_qn),
    .QN(c1_1_qn),
    .SE(scan_en_buffered),
    .SI(c0_0_qn));
 SDFHx1_ASAP7_75t_L c1_2_reg (.CLK(clk_leaf),
    .D(c1_1_qn),
    .QN(c1_2_qn),
    .SE(scan_en_buffered),
    .SI(c1_1_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(c1_2_qn),
    .Y(scan_out[1]));

 // CHAIN 2, SI of c2_1 left undriven
 SDFHx1_ASAP7_75t_L c2_0_reg (.CLK(clk_leaf),
    .D(c1_2_qn),
    .QN(c2_0_qn),
    .SE(scan_en_buffered),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L c2_1_reg (.CLK(clk_leaf),
    .D(c2_0_qn),
    .QN(c2_1_qn),
    .SE(scan_en_buffered),
    .SI(c2_floating));
 SDFHx1_ASAP7_75t_L c2_2_reg (.CLK(clk_leaf),
    .D(c2_1_qn),
    .QN(c2_2_qn),
    .SE(scan_en_buffered),
    .SI(c2_1_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(c2_2_qn),
    .Y(scan_out[2]));

 // CHAIN 3, one flop fewer than the chain report gives
 SDFHx1_ASAP7_75t_L c3_0_reg (.CLK(hclk_leaf),
    .D(cmd_valid),
    .QN(c3_0_qn),
    .SE(scan_en_buffered),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_L c3_0_inverter (.A(c3_0_qn),
    .Y(c3_0_inverted));
 SDFHx1_ASAP7_75t_L c3_1_reg (.CLK(hclk_leaf),
    .D(c3_0_qn),
    .QN(c3_1_qn),
    .SE(scan_en_buffered),
    .SI(c3_0_inverted));
 SDFHx1_ASAP7_75t_L c3_2_reg (.CLK(hclk_leaf),
    .D(c3_1_qn),
    .QN(c3_2_qn),
    .SE(scan_en_buffered),
    .SI(c3_1_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(c3_2_qn),
    .Y(scan_out[3]));
 assign cmd_ready = c0_3_qn;
endmodule
