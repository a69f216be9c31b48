module renderer (clk, rst_n, reg_clk, reg_rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input test_mode;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;

  // The register chain4_c is left off chain 4, next to a spare flop whose inputs are all tied
  // low, so the chains hold 18 of the 19 design flops.
  wire chain0_first, chain0_second;
  sg13g2_sdfrbpq_2 chain0_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_first));
  sg13g2_sdfrbpq_2 chain0_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_first), .SCE(scan_en), .Q(chain0_second));
  sg13g2_buf_4 chain0_out (.A(chain0_second), .X(scan_out[0]));

  wire chain1_first, chain1_second;
  sg13g2_sdfrbpq_2 chain1_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_first));
  sg13g2_sdfrbpq_2 chain1_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_first), .SCE(scan_en), .Q(chain1_second));
  sg13g2_buf_4 chain1_out (.A(chain1_second), .X(scan_out[1]));

  wire chain2_first, chain2_second;
  sg13g2_sdfrbpq_2 chain2_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_first));
  sg13g2_sdfrbpq_2 chain2_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain2_first), .SCE(scan_en), .Q(chain2_second));
  sg13g2_buf_4 chain2_out (.A(chain2_second), .X(scan_out[2]));

  wire chain3_first, chain3_second;
  sg13g2_sdfrbpq_2 chain3_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_first));
  sg13g2_sdfrbpq_2 chain3_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain3_first), .SCE(scan_en), .Q(chain3_second));
  sg13g2_buf_4 chain3_out (.A(chain3_second), .X(scan_out[3]));

  wire chain4_first, chain4_second;
  sg13g2_sdfrbpq_2 chain4_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_first));
  sg13g2_sdfrbpq_2 chain4_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain4_first), .SCE(scan_en), .Q(chain4_second));
  sg13g2_buf_4 chain4_out (.A(chain4_second), .X(scan_out[4]));
  wire chain4_low;
  sg13g2_tielo chain4_tie (.L_LO(chain4_low));
  sg13g2_sdfrbpq_2 chain4_c (.CLK(clk), .D(chain4_second), .RESET_B(rst_n), .SCD(chain4_low), .SCE(chain4_low), .Q());

  wire spare_c01_tie_1;
  sg13g2_tielo spare_c01_tielo_1 (.L_LO(spare_c01_tie_1));
  sg13g2_sdfrbpq_2 spare_c01_sdfrbpq_2_1 (.CLK(spare_c01_tie_1), .D(spare_c01_tie_1), .RESET_B(spare_c01_tie_1),
    .SCD(spare_c01_tie_1), .SCE(spare_c01_tie_1), .Q());

  wire chain5_first, chain5_second;
  sg13g2_sdfrbpq_2 chain5_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_first));
  sg13g2_sdfrbpq_2 chain5_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain5_first), .SCE(scan_en), .Q(chain5_second));
  sg13g2_buf_4 chain5_out (.A(chain5_second), .X(scan_out[5]));

  wire chain6_first, chain6_second;
  sg13g2_sdfrbpq_2 chain6_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_first));
  sg13g2_sdfrbpq_2 chain6_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain6_first), .SCE(scan_en), .Q(chain6_second));
  sg13g2_buf_4 chain6_out (.A(chain6_second), .X(scan_out[6]));

  wire chain7_first, chain7_second;
  sg13g2_sdfrbpq_2 chain7_a (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_first));
  sg13g2_sdfrbpq_2 chain7_b (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(chain7_first), .SCE(scan_en), .Q(chain7_second));
  sg13g2_buf_4 chain7_out (.A(chain7_second), .X(scan_out[7]));

  wire chain8_first, chain8_second;
  sg13g2_sdfrbpq_2 chain8_a (.CLK(reg_clk), .D(1'b0), .RESET_B(reg_rst_n), .SCD(scan_in[8]), .SCE(scan_en), .Q(chain8_first));
  sg13g2_sdfrbpq_2 chain8_b (.CLK(reg_clk), .D(1'b0), .RESET_B(reg_rst_n), .SCD(chain8_first), .SCE(scan_en), .Q(chain8_second));
  sg13g2_buf_4 chain8_out (.A(chain8_second), .X(scan_out[8]));

endmodule
