// =============================================================================
// equiv_bad_netlist.v : stitched equiv_small with q[2] on an OR gate
// =============================================================================

module equiv_small (core_clk, cmd_clk, scan_en, scan_in, a, b, c, q, r, scan_out);
  input        core_clk;
  input        cmd_clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [3:0] a;
  input  [3:0] b;
  input        c;
  output [3:0] q;
  output       r;
  output [1:0] scan_out;

  wire   [3:0] d;
  wire   [3:0] qn;
  wire         cn;

  // Data gates
  AND2x2_ASAP7_75t_R g_d0 (.A(a[0]), .B(b[0]), .Y(d[0]));
  AND2x2_ASAP7_75t_R g_d1 (.A(a[1]), .B(b[1]), .Y(d[1]));
  OR2x2_ASAP7_75t_R  g_d2 (.A(a[2]), .B(b[2]), .Y(d[2]));
  AND2x2_ASAP7_75t_R g_d3 (.A(a[3]), .B(b[3]), .Y(d[3]));
  INVx1_ASAP7_75t_R  g_cn (.A(c), .Y(cn));

  // Core chain
  SDFHx1_ASAP7_75t_R q_reg_0 (.CLK(core_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R q_reg_1 (.CLK(core_clk), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_R q_reg_2 (.CLK(core_clk), .D(d[2]), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));
  SDFHx1_ASAP7_75t_R q_reg_3 (.CLK(core_clk), .D(d[3]), .SE(scan_en), .SI(qn[2]), .QN(qn[3]));

  // Command chain
  SDFHx1_ASAP7_75t_R r_reg (.CLK(cmd_clk), .D(cn), .SE(scan_en), .SI(scan_in[1]), .QN(r));

  // Outputs
  INVx1_ASAP7_75t_R g_q0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R g_q1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R g_q2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R g_q3 (.A(qn[3]), .Y(q[3]));
  BUFx2_ASAP7_75t_R g_so0 (.A(qn[3]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R g_so1 (.A(r), .Y(scan_out[1]));
endmodule
