module renderer (clk, rst_n, reg_clk, reg_rst_n, in_valid, in_sof, in_sol, in_data, in_ready, out_valid, out_sof,
                 out_sol, out_ready, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input in_valid;
  input in_sof;
  input in_sol;
  input [35:0] in_data;
  output in_ready;
  output out_valid;
  output out_sof;
  output out_sol;
  input out_ready;
  input reg_req;
  input reg_write;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;

  // The ready register has its reset tied off and holds its own value, so it stays unknown.
  wire high;
  wire ready_next;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_sdfrbpq_2 ready_reg (.CLK(clk), .D(ready_next), .RESET_B(high), .SCD(1'b0), .SCE(1'b0), .Q(in_ready));
  sg13g2_and2_2 ready_hold (.A(in_ready), .B(out_ready), .X(ready_next));
  sg13g2_sdfrbpq_2 valid_reg (.CLK(clk), .D(in_valid), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(out_valid));
  sg13g2_sdfrbpq_2 sof_reg (.CLK(clk), .D(in_sof), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(out_sof));
  sg13g2_sdfrbpq_2 sol_reg (.CLK(clk), .D(in_sol), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(out_sol));
  sg13g2_sdfrbpq_2 ack_reg (.CLK(reg_clk), .D(reg_req), .RESET_B(reg_rst_n), .SCD(1'b0), .SCE(1'b0), .Q(reg_ack));

  // No register file, so every read returns 0.
  assign reg_rdata = 32'd0;
endmodule
