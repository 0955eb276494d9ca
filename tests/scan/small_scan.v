// Small stitched netlist for the scan shift check
module intra_trial (clk, aclk, rst_n, aresetn, data_in, data_out, scan_en, scan_in, scan_out);
  input clk;
  input aclk;
  input rst_n;
  input aresetn;
  input data_in;
  output data_out;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire gated_clk;
  wire lockup_q;
  wire inv_out;
  wire c0_q1, c0_q2, c0_q3, c1_q1, c1_q2, c1_q3, c2_q1, c2_q2, c3_q1, c3_q2, c4_q1, c4_q2, c5_q1, c5_q2, c6_q1, c6_q2, c7_q0, c7_q1, c7_q2;
  SDFHx1_ASAP7_75t_L \u_unit0/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c0_q1),
    .SE(scan_en),
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_L \u_unit0/state[1]_reg  (
    .CLK(gated_clk),
    .D(data_in),
    .QN(c0_q2),
    .SE(scan_en),
    .SI(c0_q1)
  );
  SDFHx1_ASAP7_75t_L \u_unit0/state[2]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c0_q3),
    .SE(scan_en),
    .SI(c0_q2)
  );
  BUFx2_ASAP7_75t_L scan_out_buf0 (
    .A(c0_q3),
    .Y(scan_out[0])
  );
  SDFHx1_ASAP7_75t_L \u_unit1/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c1_q1),
    .SE(scan_en),
    .SI(scan_in[1])
  );
  SDFHx1_ASAP7_75t_L \u_unit1/state[1]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c1_q2),
    .SE(scan_en),
    .SI(c1_q1)
  );
  SDFHx1_ASAP7_75t_L \u_unit1/state[2]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c1_q3),
    .SE(scan_en),
    .SI(c1_q2)
  );
  INVx1_ASAP7_75t_L scan_out_inv (
    .A(c1_q3),
    .Y(inv_out)
  );
  BUFx2_ASAP7_75t_SL scan_out_buf (
    .A(inv_out),
    .Y(scan_out[1])
  );
  SDFHx1_ASAP7_75t_L \u_unit2/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c2_q1),
    .SE(scan_en),
    .SI(scan_in[2])
  );
  SDFHx1_ASAP7_75t_L \u_unit2/state[1]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c2_q2),
    .SE(scan_en),
    .SI(c2_q1)
  );
  BUFx2_ASAP7_75t_L scan_out_buf2 (
    .A(c2_q2),
    .Y(scan_out[2])
  );
  SDFHx1_ASAP7_75t_L \u_unit3/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c3_q1),
    .SE(scan_en),
    .SI(scan_in[3])
  );
  SDFHx1_ASAP7_75t_L \u_unit3/state[1]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c3_q2),
    .SE(scan_en),
    .SI(c3_q1)
  );
  BUFx2_ASAP7_75t_L scan_out_buf3 (
    .A(c3_q2),
    .Y(scan_out[3])
  );
  SDFHx1_ASAP7_75t_L \u_unit4/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c4_q1),
    .SE(scan_en),
    .SI(scan_in[4])
  );
  SDFHx1_ASAP7_75t_L \u_unit4/state[1]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c4_q2),
    .SE(scan_en),
    .SI(c4_q1)
  );
  BUFx2_ASAP7_75t_L scan_out_buf4 (
    .A(c4_q2),
    .Y(scan_out[4])
  );
  SDFHx1_ASAP7_75t_L \u_unit5/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c5_q1),
    .SE(scan_en),
    .SI(scan_in[5])
  );
  SDFHx1_ASAP7_75t_L \u_unit5/state[1]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c5_q2),
    .SE(scan_en),
    .SI(c5_q1)
  );
  BUFx2_ASAP7_75t_L scan_out_buf5 (
    .A(c5_q2),
    .Y(scan_out[5])
  );
  SDFHx1_ASAP7_75t_L \u_unit6/state[0]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c6_q1),
    .SE(scan_en),
    .SI(scan_in[6])
  );
  SDFHx1_ASAP7_75t_L \u_unit6/state[1]_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c6_q2),
    .SE(scan_en),
    .SI(c6_q1)
  );
  BUFx2_ASAP7_75t_L scan_out_buf6 (
    .A(c6_q2),
    .Y(scan_out[6])
  );
  SDFHx1_ASAP7_75t_L \u_seq/flag_reg  (
    .CLK(clk),
    .D(data_in),
    .QN(c7_q0),
    .SE(scan_en),
    .SI(scan_in[7])
  );
  DLLx1_ASAP7_75t_L scan_lockup_0 (
    .CLK(clk),
    .D(c7_q0),
    .Q(lockup_q)
  );
  SDFHx1_ASAP7_75t_L \u_unit7/state[0]_reg  (
    .CLK(aclk),
    .D(data_in),
    .QN(c7_q1),
    .SE(scan_en),
    .SI(lockup_q)
  );
  SDFHx1_ASAP7_75t_L \u_unit7/state[1]_reg  (
    .CLK(aclk),
    .D(data_in),
    .QN(c7_q2),
    .SE(scan_en),
    .SI(c7_q1)
  );
  BUFx2_ASAP7_75t_L scan_out_buf7 (
    .A(c7_q2),
    .Y(scan_out[7])
  );
  ICGx1_ASAP7_75t_L \u_unit0/u_gate/u_icg  (
    .CLK(clk),
    .ENA(1'b0),
    .GCLK(gated_clk),
    .SE(scan_en)
  );
  AND2x2_ASAP7_75t_L data_gate (
    .A(c0_q1),
    .B(c7_q1),
    .Y(data_out)
  );
endmodule
