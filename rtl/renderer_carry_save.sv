// One level of three-to-two carry-save compression over a stack of rows.
module renderer_carry_save #(
    parameter  int WIDTH    = 20,
    parameter  int ROWS     = 3,
    localparam int GROUPS   = ROWS / 3,
    localparam int OUT_ROWS = 2 * GROUPS + ROWS % 3
) (
    input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
    output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // FULL ADDERS
  for (genvar n = 0; n < GROUPS; n++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-1:0] majority;

    assign a = rows_in[3*n];
    assign b = rows_in[3*n+1];
    assign c = rows_in[3*n+2];

    assign majority = (a & b) | (a & c) | (b & c);

    assign rows_out[2*n]   = a ^ b ^ c;
    assign rows_out[2*n+1] = majority << 1;
  end

  // LEFTOVER ROWS
  for (genvar n = 0; n < ROWS % 3; n++) begin : g_pass
    assign rows_out[2*GROUPS+n] = rows_in[3*GROUPS+n];
  end

endmodule
