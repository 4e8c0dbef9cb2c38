// Revision of eco_cones_base.v with the flops renamed and the toggle count held by a new enable
module pec(clk, rst_n, en, sel, out);
  input clk;
  input rst_n;
  input en;
  input [1:0] sel;
  output [1:0] out;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire \seg[0] ;
  wire \seg[1] ;
  wire table_bit;
  wire count;
  wire hold;
  wire _09_;
  wire enable;
  sg13g2_dfrbpq_1 \seg[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(sel[0]),
    .Q(\seg[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \seg[1]$_DFF_PN0_  (
    .CLK(clk),
    .D(sel[1]),
    .Q(\seg[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_and2_1 _20_ (
    .A(\seg[0] ),
    .B(\seg[1] ),
    .X(_04_)
  );
  sg13g2_inv_1 _21_ (
    .A(_04_),
    .Y(_05_)
  );
  sg13g2_dfrbpq_1 \table_b$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .Q(table_bit),
    .RESET_B(1'h1)
  );
  sg13g2_xnor2_1 _22_ (
    .A(count),
    .B(_09_),
    .Y(_06_)
  );
  sg13g2_dfrbpq_1 \count_b$_DFF_PN0_  (
    .CLK(clk),
    .D(_07_),
    .Q(count),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _23_ (
    .A(_06_),
    .Y(_07_)
  );
  sg13g2_xor2_1 _24_ (
    .A(table_bit),
    .B(count),
    .X(_08_)
  );
  sg13g2_dfrbpq_1 \hold$_DFF_PN0_  (
    .CLK(clk),
    .D(_08_),
    .Q(hold),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \enable$_DFF_PN0_  (
    .CLK(clk),
    .D(en),
    .Q(enable),
    .RESET_B(rst_n)
  );
  sg13g2_and2_1 _25_ (
    .A(en),
    .B(enable),
    .X(_09_)
  );
  assign out = { count, hold };
endmodule
