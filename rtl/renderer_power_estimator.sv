// Frame power estimate from per-channel piecewise-linear cost curves.
module renderer_power_estimator (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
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
      e1_valid <= 1'b0;
      e1_sof   <= 1'b0;
    end else begin
      e1_valid <= s10_valid;
      e1_sof   <= s10_sof;
    end
  end

  // E1 data
  logic e1_clock;

  renderer_clock_gate u_e1_gate (
      .clk     (clk),
      .enable  (s10_valid),
      .scan_en (scan_en),
      .gclk    (e1_clock)
  );

  always_ff @(posedge e1_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e1_knot_low  <= '0;
      e1_knot_step <= '0;
      e1_fraction  <= '0;
    end else begin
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
    end else begin
      e2_valid <= e1_valid;
      e2_sof   <= e1_sof;
    end
  end

  // E2 data
  logic e2_clock;

  renderer_clock_gate u_e2_gate (
      .clk     (clk),
      .enable  (e1_valid),
      .scan_en (scan_en),
      .gclk    (e2_clock)
  );

  always_ff @(posedge e2_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e2_cost <= '0;
    end else begin
      e2_cost <= channel_cost;
    end
  end

  // FRAME ACCUMULATOR
  // The accumulator stays on the free clock because its high half settles in the cycle after the
  // last count, which is an empty cycle at a frame's end.
  logic [13:0] pixel_cost;

  assign pixel_cost = {2'd0, e2_cost[0]} + {2'd0, e2_cost[1]} + {2'd0, e2_cost[2]};

  // The sum is kept in two 20-bit halves with the carry between them registered, so the high
  // half settles one cycle after the low half. The low half is delayed to match, which makes
  // estimate_running exactly the sum one cycle after each count.
  logic [19:0] running_low;
  logic        running_carry;
  logic        running_restart;
  logic [19:0] running_high;
  logic [19:0] running_low_aligned;
  logic [20:0] low_sum;
  logic [19:0] high_settled;

  assign low_sum      = {1'b0, running_low} + {7'd0, pixel_cost};
  assign high_settled = (running_restart ? 20'd0 : running_high) + {19'd0, running_carry};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_low         <= '0;
      running_carry       <= 1'b0;
      running_restart     <= 1'b0;
      running_high        <= '0;
      running_low_aligned <= '0;
      estimate_previous   <= '0;
    end else begin
      running_high        <= high_settled;
      running_low_aligned <= running_low;
      if (e2_valid & e2_sof) begin
        running_low       <= {6'd0, pixel_cost};
        running_carry     <= 1'b0;
        running_restart   <= 1'b1;
        estimate_previous <= {high_settled, running_low};
      end else begin
        running_restart <= 1'b0;
        if (e2_valid) begin
          running_low   <= low_sum[19:0];
          running_carry <= low_sum[20];
        end else begin
          running_carry <= 1'b0;
        end
      end
    end
  end

  assign estimate_running = {running_high, running_low_aligned};

endmodule
