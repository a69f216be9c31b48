// Colour mapper: eight-class lattice read and tetrahedral interpolation over ranks S5 to S9.
module renderer_color_mapper (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        active_bank,
    input  logic        s4_valid,
    input  logic        s4_sof,
    input  logic        s4_sol,
    input  logic [1:0]  s4_phase,
    input  logic [35:0] s4_data,
    input  logic        lattice_write_valid,
    input  logic [2:0]  lattice_write_class,
    input  logic [7:0]  lattice_write_addr,
    input  logic [29:0] lattice_write_data,
    output logic        lattice_write_ready,
    output logic        s9_valid,
    output logic        s9_sof,
    output logic        s9_sol,
    output logic [1:0]  s9_phase,
    output logic [35:0] s9_data
);

  // INDEX AND FRACTION SPLIT (S5)
  // Channel c is 0 for R, 1 for G, 2 for B.
  logic [2:0][2:0]  node_index;
  logic [2:0][10:0] fraction;
  logic [2:0][9:0]  fraction_rank;

  for (genvar c = 0; c < 3; c++) begin : g_split
    logic [11:0] value;
    logic        full_scale;

    assign value      = s4_data[(2-c)*12 +: 12];
    assign full_scale = &value;
    assign node_index[c] = value[11:9];

    // u = 2v keeps the index in v[11:9]. Only 4095 steps to fraction 1024.
    assign fraction[c] = full_scale ? 11'd1024 : {1'b0, value[8:0], 1'b0};

    // Orders exactly as the fraction. The comparators drive the macro enables, and this keeps
    // the 12-bit AND on their top bit only, off the fraction mux.
    assign fraction_rank[c] = {full_scale, value[8:0]};
  end

  // TETRAHEDRON CODE
  logic red_ge_green;
  logic green_ge_blue;
  logic red_ge_blue;

  assign red_ge_green  = fraction_rank[0] >= fraction_rank[1];
  assign green_ge_blue = fraction_rank[1] >= fraction_rank[2];
  assign red_ge_blue   = fraction_rank[0] >= fraction_rank[2];

  // PATH ORDER
  // Corner offsets carry R in bit 2, G in bit 1 and B in bit 0, like the class number. The path
  // is decoded once, for the macro enables in this cycle and, registered, for the S6 selects, so
  // a tie goes the same way in both and no unread word is ever selected.
  logic [2:0] first_corner;
  logic [2:0] second_corner;

  always_comb begin
    if (red_ge_green) begin
      if (green_ge_blue) begin
        first_corner  = 3'b100;
        second_corner = 3'b110;
      end else if (red_ge_blue) begin
        first_corner  = 3'b100;
        second_corner = 3'b101;
      end else begin
        first_corner  = 3'b001;
        second_corner = 3'b101;
      end
    end else begin
      if (red_ge_blue) begin
        first_corner  = 3'b010;
        second_corner = 3'b110;
      end else if (green_ge_blue) begin
        first_corner  = 3'b010;
        second_corner = 3'b011;
      end else begin
        first_corner  = 3'b001;
        second_corner = 3'b011;
      end
    end
  end

  // CORNER READS
  // Corner offset o of the cube is held by macro o ^ parity.
  logic [2:0] parity;  // class of corner 000
  logic [7:0] read_select;

  assign parity = {node_index[0][0], node_index[1][0], node_index[2][0]};

  for (genvar p = 0; p < 8; p++) begin : g_read
    logic [2:0] offset;

    assign offset = 3'(p) ^ parity;
    assign read_select[p] = (offset == 3'b000) | (offset == first_corner) | (offset == second_corner) | (offset == 3'b111);
  end

  // CORNER ADDRESSES
  logic [7:0][7:0] read_address;

  renderer_lattice_address u_address (
      .bank          (active_bank),
      .red_index     (node_index[0]),
      .green_index   (node_index[1]),
      .blue_index    (node_index[2]),
      .class_address (read_address)
  );

  // LATTICE PORT
  // A pixel read takes the port of every macro, and enables the four that hold its corners.
  // The held regenerator write goes in the next idle cycle.
  logic [7:0]       write_select;
  logic [7:0]       macro_enable;
  logic [7:0]       macro_write;
  logic [7:0][7:0]  macro_address;
  logic [31:0]      macro_wdata;
  logic [7:0][31:0] macro_rdata;

  assign lattice_write_ready = ~s4_valid;
  assign macro_wdata = {2'b00, lattice_write_data};

  for (genvar p = 0; p < 8; p++) begin : g_port
    assign write_select[p]  = lattice_write_valid & (lattice_write_class == 3'(p));
    assign macro_write[p]   = ~s4_valid & write_select[p];
    assign macro_enable[p]  = (s4_valid & read_select[p]) | macro_write[p];
    assign macro_address[p] = s4_valid ? read_address[p] : lattice_write_addr;
  end

  // LATTICE MACROS
  renderer_sram u_lattice0 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[0]),
      .write   (macro_write[0]),
      .addr    (macro_address[0]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[0])
  );

  renderer_sram u_lattice1 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[1]),
      .write   (macro_write[1]),
      .addr    (macro_address[1]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[1])
  );

  renderer_sram u_lattice2 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[2]),
      .write   (macro_write[2]),
      .addr    (macro_address[2]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[2])
  );

  renderer_sram u_lattice3 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[3]),
      .write   (macro_write[3]),
      .addr    (macro_address[3]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[3])
  );

  renderer_sram u_lattice4 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[4]),
      .write   (macro_write[4]),
      .addr    (macro_address[4]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[4])
  );

  renderer_sram u_lattice5 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[5]),
      .write   (macro_write[5]),
      .addr    (macro_address[5]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[5])
  );

  renderer_sram u_lattice6 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[6]),
      .write   (macro_write[6]),
      .addr    (macro_address[6]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[6])
  );

  renderer_sram u_lattice7 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (macro_enable[7]),
      .write   (macro_write[7]),
      .addr    (macro_address[7]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[7])
  );

  // SIDEBAND
  // The valid, marker and phase chain stays on the free clock, since its valids enable the
  // rank clocks below.
  logic       s5_valid;
  logic       s5_sof;
  logic       s5_sol;
  logic [1:0] s5_phase;
  logic       s6_valid;
  logic       s6_sof;
  logic       s6_sol;
  logic [1:0] s6_phase;
  logic       s7_valid;
  logic       s7_sof;
  logic       s7_sol;
  logic [1:0] s7_phase;
  logic       s8_valid;
  logic       s8_sof;
  logic       s8_sol;
  logic [1:0] s8_phase;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s5_valid <= 1'b0;
      s5_sof   <= 1'b0;
      s5_sol   <= 1'b0;
      s5_phase <= '0;
      s6_valid <= 1'b0;
      s6_sof   <= 1'b0;
      s6_sol   <= 1'b0;
      s6_phase <= '0;
      s7_valid <= 1'b0;
      s7_sof   <= 1'b0;
      s7_sol   <= 1'b0;
      s7_phase <= '0;
      s8_valid <= 1'b0;
      s8_sof   <= 1'b0;
      s8_sol   <= 1'b0;
      s8_phase <= '0;
      s9_valid <= 1'b0;
      s9_sof   <= 1'b0;
      s9_sol   <= 1'b0;
      s9_phase <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_sof   <= s4_sof;
      s5_sol   <= s4_sol;
      s5_phase <= s4_phase;
      s6_valid <= s5_valid;
      s6_sof   <= s5_sof;
      s6_sol   <= s5_sol;
      s6_phase <= s5_phase;
      s7_valid <= s6_valid;
      s7_sof   <= s6_sof;
      s7_sol   <= s6_sol;
      s7_phase <= s6_phase;
      s8_valid <= s7_valid;
      s8_sof   <= s7_sof;
      s8_sol   <= s7_sol;
      s8_phase <= s7_phase;
      s9_valid <= s8_valid;
      s9_sof   <= s8_sof;
      s9_sol   <= s8_sol;
      s9_phase <= s8_phase;
    end
  end

  // RANK CLOCKS
  // The data of rank k load on the valid register of rank k - 1, one gate a rank, and the S8 and
  // S9 gates serve all three interpolators. Each enable is the valid register alone, so a gate
  // adds no control logic of its own.
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;
  logic s9_clk;

  renderer_clock_gate u_s5_gate (
      .clk     (clk),
      .enable  (s4_valid),
      .scan_en (scan_en),
      .gclk    (s5_clk)
  );

  renderer_clock_gate u_s6_gate (
      .clk     (clk),
      .enable  (s5_valid),
      .scan_en (scan_en),
      .gclk    (s6_clk)
  );

  renderer_clock_gate u_s7_gate (
      .clk     (clk),
      .enable  (s6_valid),
      .scan_en (scan_en),
      .gclk    (s7_clk)
  );

  renderer_clock_gate u_s8_gate (
      .clk     (clk),
      .enable  (s7_valid),
      .scan_en (scan_en),
      .gclk    (s8_clk)
  );

  renderer_clock_gate u_s9_gate (
      .clk     (clk),
      .enable  (s8_valid),
      .scan_en (scan_en),
      .gclk    (s9_clk)
  );

  // S5 REGISTERS
  logic [10:0] s5_red_fraction;
  logic [10:0] s5_green_fraction;
  logic [10:0] s5_blue_fraction;
  logic [2:0]  s5_parity;
  logic [2:0]  s5_first_corner;
  logic [2:0]  s5_second_corner;

  always_ff @(posedge s5_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s5_red_fraction   <= '0;
      s5_green_fraction <= '0;
      s5_blue_fraction  <= '0;
      s5_parity         <= '0;
      s5_first_corner   <= '0;
      s5_second_corner  <= '0;
    end else begin
      s5_red_fraction   <= fraction[0];
      s5_green_fraction <= fraction[1];
      s5_blue_fraction  <= fraction[2];
      s5_parity         <= parity;
      s5_first_corner   <= first_corner;
      s5_second_corner  <= second_corner;
    end
  end

  // WEIGHT ORDER (S6)
  // Each step's weight is the fraction of the axis that its corner adds, largest first.
  logic [2:0][2:0]  step_axis;
  logic [2:0][10:0] step_weight;

  assign step_axis[0] = s5_first_corner;
  assign step_axis[1] = s5_second_corner & ~s5_first_corner;
  assign step_axis[2] = ~s5_second_corner;

  for (genvar m = 0; m < 3; m++) begin : g_order
    assign step_weight[m] = ({11{step_axis[m][2]}} & s5_red_fraction)
                          | ({11{step_axis[m][1]}} & s5_green_fraction)
                          | ({11{step_axis[m][0]}} & s5_blue_fraction);
  end

  // VERTEX SELECTS
  // Selects are one-hot, and each picks a macro that the read enabled.
  logic [3:0][7:0] vertex_select;

  for (genvar p = 0; p < 8; p++) begin : g_select
    assign vertex_select[0][p] = (3'(p) == s5_parity);
    assign vertex_select[1][p] = (3'(p) == (s5_first_corner ^ s5_parity));
    assign vertex_select[2][p] = (3'(p) == (s5_second_corner ^ s5_parity));
    assign vertex_select[3][p] = (3'(p) == ~s5_parity);
  end

  // S6 REGISTERS
  // The corner words go straight from the macro pins into s6_corner, which stays on the free
  // clock. These flops sit at the pins on the most critical read path, timed against the SRAM
  // clock lead, and a gate would shift their clock and need one gate in front of each macro. A
  // macro that is not read holds its output, so they see no data toggles in an empty cycle.
  logic [7:0][29:0] s6_corner;
  logic [3:0][7:0]  s6_vertex_select;
  logic [2:0][10:0] s6_weight;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s6_corner <= '0;
    end else begin
      s6_corner[0] <= macro_rdata[0][29:0];
      s6_corner[1] <= macro_rdata[1][29:0];
      s6_corner[2] <= macro_rdata[2][29:0];
      s6_corner[3] <= macro_rdata[3][29:0];
      s6_corner[4] <= macro_rdata[4][29:0];
      s6_corner[5] <= macro_rdata[5][29:0];
      s6_corner[6] <= macro_rdata[6][29:0];
      s6_corner[7] <= macro_rdata[7][29:0];
    end
  end

  always_ff @(posedge s6_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s6_vertex_select <= '0;
      s6_weight        <= '0;
    end else begin
      s6_vertex_select <= vertex_select;
      s6_weight        <= step_weight;
    end
  end

  // VERTEX SELECT (S7)
  logic [3:0][29:0] vertex;

  for (genvar m = 0; m < 4; m++) begin : g_vertex
    logic [7:0][29:0] masked;

    for (genvar p = 0; p < 8; p++) begin : g_macro
      assign masked[p] = {30{s6_vertex_select[m][p]}} & s6_corner[p];
    end

    assign vertex[m] = masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5] | masked[6] | masked[7];
  end

  // CHANNEL DIFFERENCES
  // Node words hold R in [29:20], G in [19:10] and B in [9:0].
  logic [2:0][9:0]       channel_base;
  logic [2:0][2:0][10:0] channel_difference;

  for (genvar c = 0; c < 3; c++) begin : g_difference
    assign channel_base[c] = vertex[0][(2-c)*10 +: 10];

    for (genvar m = 0; m < 3; m++) begin : g_step
      assign channel_difference[c][m] = {1'b0, vertex[m+1][(2-c)*10 +: 10]} - {1'b0, vertex[m][(2-c)*10 +: 10]};
    end
  end

  // BOOTH DIGITS OF THE WEIGHTS
  // Digit k of weight m is -2 w[2k+1] + w[2k] + w[2k-1], shared by the three channels.
  logic [2:0][5:0] booth_one;
  logic [2:0][5:0] booth_two;
  logic [2:0][5:0] booth_negative;

  for (genvar m = 0; m < 3; m++) begin : g_weight
    logic [12:0] extended;

    assign extended = {1'b0, s6_weight[m], 1'b0};

    for (genvar k = 0; k < 6; k++) begin : g_digit
      logic [2:0] triple;

      assign triple = extended[2*k +: 3];
      assign booth_one[m][k]      = triple[1] ^ triple[0];
      assign booth_two[m][k]      = (triple == 3'b100) | (triple == 3'b011);
      assign booth_negative[m][k] = triple[2] & ~(triple[1] & triple[0]);
    end
  end

  // S7 REGISTERS
  logic [2:0][9:0]       s7_base;
  logic [2:0][2:0][10:0] s7_difference;
  logic [2:0][5:0]       s7_booth_one;
  logic [2:0][5:0]       s7_booth_two;
  logic [2:0][5:0]       s7_booth_negative;

  always_ff @(posedge s7_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s7_base           <= '0;
      s7_difference     <= '0;
      s7_booth_one      <= '0;
      s7_booth_two      <= '0;
      s7_booth_negative <= '0;
    end else begin
      s7_base           <= channel_base;
      s7_difference     <= channel_difference;
      s7_booth_one      <= booth_one;
      s7_booth_two      <= booth_two;
      s7_booth_negative <= booth_negative;
    end
  end

  // PRODUCTS AND SUMS (S8, S9)
  // The products take only S7 registers and a constant, so they hold while S7 is empty.
  logic [2:0][11:0] channel_result;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    renderer_interpolator u_interpolator (
        .s8_clk         (s8_clk),
        .s9_clk         (s9_clk),
        .core_rst_n     (core_rst_n),
        .booth_one      (s7_booth_one),
        .booth_two      (s7_booth_two),
        .booth_negative (s7_booth_negative),
        .difference     (s7_difference[c]),
        .base           (s7_base[c]),
        .result         (channel_result[c])
    );

    assign s9_data[(2-c)*12 +: 12] = channel_result[c];
  end

endmodule
