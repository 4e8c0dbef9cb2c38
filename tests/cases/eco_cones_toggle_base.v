// Base netlist of the toggle-request case for scripts/eco_cones.py: one write-1-to-toggle request behind a 20-bit decode
module pec(clk, clear, a, wd, out);
  input clk;
  input clear;
  input [19:0] a;
  input [1:0] wd;
  output [1:0] out;
  wire g1, g2, g3, g4, g5, h1, hit, keep;
  wire x0, n0, c0, d0, req0;
  wire x1, n1, c1, d1, req1;
  sg13g2_and4_1 _20_ (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(g1));
  sg13g2_and4_1 _21_ (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(g2));
  sg13g2_nor4_1 _22_ (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(g3));
  sg13g2_nor4_1 _23_ (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(g4));
  sg13g2_nor4_1 _24_ (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .Y(g5));
  sg13g2_and4_1 _25_ (.A(g1), .B(g2), .C(g3), .D(g4), .X(h1));
  sg13g2_and2_1 _26_ (.A(h1), .B(g5), .X(hit));
  sg13g2_inv_1 _27_ (.A(clear), .Y(keep));
  sg13g2_inv_1 _30_ (.A(req0), .Y(x0));
  sg13g2_nand2_1 _31_ (.A(hit), .B(wd[0]), .Y(n0));
  sg13g2_o21ai_1 _32_ (.A1(x0), .A2(n0), .B1(keep), .Y(c0));
  sg13g2_a21oi_1 _33_ (.A1(x0), .A2(n0), .B1(c0), .Y(d0));
  sg13g2_dfrbpq_1 \request[0]$_SDFFE_PP0P_  (.CLK(clk), .D(d0), .Q(req0), .RESET_B(1'h1));
  sg13g2_tielo _40_ (.L_LO(out[1]));
  assign out[0] = req0;
endmodule
