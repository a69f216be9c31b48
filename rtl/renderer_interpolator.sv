// One output channel of the tetrahedral interpolation, products at S8 and rounded sum at S9.
module renderer_interpolator (
    input  logic             s8_clk,          // gated on s7_valid
    input  logic             s9_clk,          // gated on s8_valid
    input  logic             core_rst_n,
    input  logic [2:0][5:0]  booth_one,       // radix-4 digits of w1, w2, w3
    input  logic [2:0][5:0]  booth_two,
    input  logic [2:0][5:0]  booth_negative,
    input  logic [2:0][10:0] difference,      // v1 - v0, v2 - v1, v3 - v2, signed
    input  logic [9:0]       base,            // v0
    output logic [11:0]      result
);

  // PARTIAL PRODUCTS
  // The rows add up to s + 128 modulo 2^20, which is exact because 0 <= s + 128 < 2^20.
  // Each row has its sign bit inverted, and the constant row takes back the 2^(11 + 2k)
  // this adds to row k of every product. A negative digit is the inverted row plus one,
  // and that one sits in a free low bit of the next row up. The top digit is never
  // negative, since a weight is below 2048.
  localparam logic [19:0] OFFSET = 20'(128 - 3 * 2048 * (1 + 4 + 16 + 64 + 256 + 1024));

  logic [19:0][19:0] product_rows;

  for (genvar k = 0; k < 6; k++) begin : g_digit
    for (genvar m = 0; m < 3; m++) begin : g_term
      logic [11:0] selected;
      logic [11:0] signed_row;
      logic [19:0] carry_in;

      assign selected = ({12{booth_one[m][k]}} & {difference[m][10], difference[m]})
                      | ({12{booth_two[m][k]}} & {difference[m], 1'b0});
      assign signed_row = selected ^ {12{booth_negative[m][k]}};

      if (k == 0) begin : g_first
        assign carry_in = '0;
      end else begin : g_next
        assign carry_in = 20'(booth_negative[m][k-1]) << (2 * k - 2);
      end

      assign product_rows[3*k+m] = ({8'd0, ~signed_row[11], signed_row[10:0]} << (2 * k)) | carry_in;
    end
  end

  assign product_rows[18] = {base, 10'd0};
  assign product_rows[19] = OFFSET;

  // S8 COMPRESSION, 20 ROWS TO 3
  logic [13:0][19:0] level1;
  logic [9:0][19:0]  level2;
  logic [6:0][19:0]  level3;
  logic [4:0][19:0]  level4;
  logic [3:0][19:0]  level5;
  logic [2:0][19:0]  level6;

  renderer_carry_save #(.WIDTH(20), .ROWS(20)) u_level1 (.rows_in(product_rows), .rows_out(level1));
  renderer_carry_save #(.WIDTH(20), .ROWS(14)) u_level2 (.rows_in(level1), .rows_out(level2));
  renderer_carry_save #(.WIDTH(20), .ROWS(10)) u_level3 (.rows_in(level2), .rows_out(level3));
  renderer_carry_save #(.WIDTH(20), .ROWS(7))  u_level4 (.rows_in(level3), .rows_out(level4));
  renderer_carry_save #(.WIDTH(20), .ROWS(5))  u_level5 (.rows_in(level4), .rows_out(level5));
  renderer_carry_save #(.WIDTH(20), .ROWS(4))  u_level6 (.rows_in(level5), .rows_out(level6));

  logic [2:0][19:0] s8_rows;

  always_ff @(posedge s8_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s8_rows <= '0;
    end else begin
      s8_rows <= level6;
    end
  end

  // S9 FINAL SUM AND ROUNDING
  logic [1:0][19:0] final_rows;
  logic [11:0]      rounded;

  renderer_carry_save #(.WIDTH(20), .ROWS(3)) u_level7 (.rows_in(s8_rows), .rows_out(final_rows));

  assign rounded = 12'((final_rows[0] + final_rows[1]) >> 8);

  always_ff @(posedge s9_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result <= '0;
    end else begin
      result <= rounded;
    end
  end

endmodule
