// =============================================================================
// bad_netlist.v : netlist with banned cells and too much SLVT
// =============================================================================

module bad_leaf (
  input  a,
  input  b,
  output y
);
  wire n;

  NAND2xp5_ASAP7_75t_L g_nand (.A(a), .B(b), .Y(n));
  INVx2_ASAP7_75t_SL   g_inv  (.A(n), .Y(y));
endmodule

module bad_netlist (
  input        clk,
  input  [3:0] d,
  output [1:0] q
);
  wire [1:0] m;
  wire       s;
  wire       x;
  wire       xn;

  bad_leaf u_leaf0 (.a(d[0]), .b(d[1]), .y(m[0]));
  bad_leaf u_leaf1 (.a(d[2]), .b(d[3]), .y(m[1]));

  // Three-high PMOS stack (A1 | A2) & B & C
  AOI211xp5_ASAP7_75t_R g_aoi (.A1(m[0]), .A2(m[1]), .B(d[0]), .C(d[1]), .Y(s));

  // Approved, but barred by the flow
  XOR2xp5_ASAP7_75t_R   g_xor (.A(d[2]), .B(d[3]), .Y(x));
  INVx2_ASAP7_75t_SL    g_xinv (.A(x), .Y(xn));

  DFFHQNx1_ASAP7_75t_R  r_q0 (.CLK(clk), .D(s), .QN(q[0]));
  BUFx2_ASAP7_75t_R     g_buf (.A(m[1]), .Y(q[1]));

  // Excluded from the count
  TAPCELL_ASAP7_75t_R   tap_0 ();
  fakeram_256x128       u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00),
                               .wd_in(128'h0), .rd_out());
endmodule
