// Small netlist with cells that the approved list bans.
module cells_off_list (
    input  wire clk,
    input  wire rst_n,
    input  wire [4:0] a,
    input  wire [1:0] s,
    output wire y,
    output wire q
);

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  // ALLOWED
  sg13g2_nand2_2 u_nand (.A(a[0]), .B(a[1]), .Y(n1));
  sg13g2_dfrbpq_2 u_flop (.CLK(clk), .RESET_B(rst_n), .D(n4), .Q(q));

  // BANNED: LOWEST DRIVE, FIVE INPUTS, SIX INPUTS, LATCH, DELAY CELL
  sg13g2_buf_1 u_buffer (.A(n1), .X(n2));
  sg13g2_a221oi_1 u_aoi (.A1(a[0]), .A2(a[1]), .B1(a[2]), .B2(a[3]), .C1(a[4]), .Y(n3));
  sg13g2_mux4_1 u_mux (.A0(n2), .A1(n3), .A2(a[2]), .A3(a[3]), .S0(s[0]), .S1(s[1]), .X(y));
  sg13g2_dlhq_1 u_latch (.D(n3), .GATE(clk), .Q(n4));
  sg13g2_dlygate4sd3_1 u_delay (.A(n2), .X());

endmodule
