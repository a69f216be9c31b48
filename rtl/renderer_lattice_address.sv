// Word address of each cube corner within its lattice class.
module renderer_lattice_address (
    input  logic            bank,
    input  logic [2:0]      red_index,
    input  logic [2:0]      green_index,
    input  logic [2:0]      blue_index,
    output logic [7:0][7:0] class_address
);

  for (genvar p = 0; p < 8; p++) begin : g_class
    localparam logic [2:0] CLASS = 3'(p);

    logic [2:0] red_half;
    logic [2:0] green_half;
    logic [2:0] blue_half;
    logic [6:0] word;

    // Odd index, even class: the corner is the next node up
    assign red_half   = {1'b0, red_index[2:1]} + {2'b00, red_index[0] & ~CLASS[2]};
    assign green_half = {1'b0, green_index[2:1]} + {2'b00, green_index[0] & ~CLASS[1]};
    assign blue_half  = {1'b0, blue_index[2:1]} + {2'b00, blue_index[0] & ~CLASS[0]};

    assign word = 7'(25 * red_half + 5 * green_half + blue_half);

    assign class_address[p] = {bank, word};
  end

endmodule
