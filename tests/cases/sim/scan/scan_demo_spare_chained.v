// scan_demo with a spare island's scan flop taken into chain 1 by a metal
// change: its clock on core_clk, SI after reg5 and QN into reg6, so chain 1
// holds three flops (must pass)
// two chains in the cells of the layout flow: chain 0 runs from core_clk to
// wstb_clk through a lockup latch, chain 1 has a gated clock
module scan_demo (core_clk, wstb_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input wstb_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire si0, q0, q1, q1n, q2, lock, q3, q4, q5, q6, gclk, d1, d2, d5, enable;
  wire spare_low, spare_q, spare_d;

  BUFx2_ASAP7_75t_R buf_si0 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_R reg0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(si0), .QN(q0));
  NAND2x1_ASAP7_75t_R nand_d1 (.A(q0), .B(core_rst_n), .Y(d1));
  SDFHx1_ASAP7_75t_R reg1 (.CLK(core_clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R inv_q1 (.A(q1), .Y(q1n));
  NAND2x1_ASAP7_75t_R nand_d2 (.A(q1n), .B(q0), .Y(d2));
  SDFHx2_ASAP7_75t_R reg2 (.CLK(core_clk), .D(d2), .SE(scan_en), .SI(q1n), .QN(q2));
  DLLx1_ASAP7_75t_R lockup0 (.CLK(core_clk), .D(q2), .Q(lock));
  SDFHx1_ASAP7_75t_R reg3 (.CLK(wstb_clk), .D(q2), .SE(scan_en), .SI(lock), .QN(q3));
  SDFHx1_ASAP7_75t_R reg4 (.CLK(wstb_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_R buf_so0 (.A(q4), .Y(scan_out[0]));

  NAND2x1_ASAP7_75t_R nand_enable (.A(q4), .B(q3), .Y(enable));
  ICGx1_ASAP7_75t_R gate5 (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(gclk));
  NAND2x1_ASAP7_75t_R nand_d5 (.A(data_in), .B(q0), .Y(d5));
  SDFHx1_ASAP7_75t_R reg5 (.CLK(gclk), .D(d5), .SE(scan_en), .SI(scan_in[1]), .QN(q5));
  SDFHx1_ASAP7_75t_R reg6 (.CLK(core_clk), .D(q5), .SE(scan_en), .SI(spare_q), .QN(q6));
  BUFx2_ASAP7_75t_R buf_so1 (.A(q6), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R buf_data (.A(q6), .Y(data_out));
  TIELOx1_ASAP7_75t_L nio_spare_0_0_tie (.L(spare_low));
  NAND2x1_ASAP7_75t_L nio_spare_0_0_nand2 (.A(data_in), .B(q6), .Y(spare_d));
  SDFHx1_ASAP7_75t_L nio_spare_0_0_sdff (.CLK(core_clk), .D(spare_d), .SE(scan_en), .SI(q5), .QN(spare_q));
endmodule
