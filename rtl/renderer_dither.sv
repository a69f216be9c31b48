// Ordered 2x2 dither from 12 to 10 bits a channel.
module renderer_dither (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        dither_enable,

    input  logic        s9_valid,
    input  logic        s9_sof,
    input  logic        s9_sol,
    input  logic [1:0]  s9_phase,
    input  logic [35:0] s9_data,

    output logic        s10_valid,
    output logic        s10_sof,
    output logic        s10_sol,
    output logic [29:0] s10_data
);

  // THRESHOLD
  logic [1:0] threshold;

  always_comb begin
    if (!dither_enable) begin
      threshold = 2'd2;
    end else begin
      case (s9_phase)
        2'b00:   threshold = 2'd0;
        2'b01:   threshold = 2'd2;
        2'b10:   threshold = 2'd3;
        default: threshold = 2'd1;
      endcase
    end
  end

  // ROUNDING
  logic [29:0] rounded;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [11:0] sum;

    assign sum = s9_data[12*c +: 12] + {10'd0, threshold};
    assign rounded[10*c +: 10] = sum[11:2];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s10_valid <= 1'b0;
      s10_sof   <= 1'b0;
      s10_sol   <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
      s10_sof   <= s9_sof;
      s10_sol   <= s9_sol;
    end
  end

  // S10 data
  logic s10_clock;

  renderer_clock_gate u_s10_gate (
      .clk     (clk),
      .enable  (s9_valid),
      .scan_en (scan_en),
      .gclk    (s10_clock)
  );

  always_ff @(posedge s10_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s10_data <= '0;
    end else begin
      s10_data <= rounded;
    end
  end

endmodule
