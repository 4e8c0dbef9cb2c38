// Base netlist of the renamed-flop case for scripts/eco_cones.py
module pec(clk, rst_n, en, sel, out);
  input clk;
  input rst_n;
  input en;
  input [1:0] sel;
  output [1:0] out;
  wire _01_;
  wire _02_;
  wire _03_;
  wire \seg[0] ;
  wire \seg[1] ;
  wire table_bit;
  wire count;
  wire hold;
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
  sg13g2_nand2_1 _10_ (
    .A(\seg[0] ),
    .B(\seg[1] ),
    .Y(_01_)
  );
  sg13g2_dfrbpq_1 \table_a$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .Q(table_bit),
    .RESET_B(1'h1)
  );
  sg13g2_xor2_1 _11_ (
    .A(count),
    .B(en),
    .X(_02_)
  );
  sg13g2_dfrbpq_1 \count_a$_DFF_PN0_  (
    .CLK(clk),
    .D(_02_),
    .Q(count),
    .RESET_B(rst_n)
  );
  sg13g2_xor2_1 _12_ (
    .A(table_bit),
    .B(count),
    .X(_03_)
  );
  sg13g2_dfrbpq_1 \hold$_DFF_PN0_  (
    .CLK(clk),
    .D(_03_),
    .Q(hold),
    .RESET_B(rst_n)
  );
  assign out = { count, hold };
endmodule
