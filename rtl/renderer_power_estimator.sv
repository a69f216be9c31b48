// Frame power estimate from per-channel piecewise-linear cost curves.
module renderer_power_estimator (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic [323:0] power_knots,

    input  logic         s10_valid,
    input  logic         s10_sof,
    input  logic [29:0]  s10_data,

    output logic [39:0]  estimate_running,
    output logic [39:0]  estimate_previous
);

  // SEGMENT SELECT
  logic [2:0][11:0] knot_low;
  logic [2:0][12:0] knot_step;
  logic [2:0][6:0]  fraction;

  for (genvar c = 0; c < 3; c++) begin : g_segment
    logic [9:0]       level;
    logic [2:0]       segment;
    logic [8:0][11:0] knot;
    logic [11:0]      knot_high;

    // Knots are packed R first, while the pixel holds R in its top bits.
    assign level   = s10_data[10*(2-c) +: 10];
    assign segment = level[9:7];

    for (genvar n = 0; n < 9; n++) begin : g_knot
      assign knot[n] = power_knots[(9*c+n)*12 +: 12];
    end

    assign knot_low[c]  = knot[segment];
    assign knot_high    = knot[segment + 4'd1];
    assign knot_step[c] = {1'b0, knot_high} - {1'b0, knot_low[c]};
    assign fraction[c]  = level[6:0];
  end

  logic             e1_valid;
  logic             e1_sof;
  logic [2:0][11:0] e1_knot_low;
  logic [2:0][12:0] e1_knot_step;
  logic [2:0][6:0]  e1_fraction;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_valid     <= 1'b0;
      e1_sof       <= 1'b0;
      e1_knot_low  <= '0;
      e1_knot_step <= '0;
      e1_fraction  <= '0;
    end else begin
      e1_valid     <= s10_valid;
      e1_sof       <= s10_sof;
      e1_knot_low  <= knot_low;
      e1_knot_step <= knot_step;
      e1_fraction  <= fraction;
    end
  end

  // INTERPOLATION
  logic [2:0][11:0] channel_cost;

  for (genvar c = 0; c < 3; c++) begin : g_interpolate
    logic signed [20:0] product;
    logic        [13:0] sum;

    assign product = $signed(e1_knot_step[c]) * $signed({1'b0, e1_fraction[c]});

    // The slope term is floored by the arithmetic shift, so a falling segment rounds down too.
    assign sum = {2'd0, e1_knot_low[c]} + product[20:7];
    assign channel_cost[c] = sum[11:0];
  end

  logic             e2_valid;
  logic             e2_sof;
  logic [2:0][11:0] e2_cost;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_valid <= 1'b0;
      e2_sof   <= 1'b0;
      e2_cost  <= '0;
    end else begin
      e2_valid <= e1_valid;
      e2_sof   <= e1_sof;
      e2_cost  <= channel_cost;
    end
  end

  // FRAME ACCUMULATOR
  logic [13:0] pixel_cost;

  assign pixel_cost = {2'd0, e2_cost[0]} + {2'd0, e2_cost[1]} + {2'd0, e2_cost[2]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      estimate_running  <= '0;
      estimate_previous <= '0;
    end else if (e2_valid) begin
      if (e2_sof) begin
        estimate_running  <= {26'd0, pixel_cost};
        estimate_previous <= estimate_running;
      end else begin
        estimate_running <= estimate_running + {26'd0, pixel_cost};
      end
    end
  end

endmodule
