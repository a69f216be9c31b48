// Configuration register with a working copy on its own clock gate and a shadow copy.
module renderer_config_register #(
    parameter int               WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] wdata,
    input  logic             shadow_clk,
    output logic [WIDTH-1:0] working,
    output logic [WIDTH-1:0] shadow
);

  // WORKING COPY
  logic working_clk;

  renderer_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (working_clk)
  );

  always_ff @(posedge working_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      working <= RESET;
    end else begin
      working <= wdata;
    end
  end

  // SHADOW COPY
  // The shadow clock is gated once for a whole group of registers, so a multi-word field is
  // copied in one edge.
  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow <= RESET;
    end else begin
      shadow <= working;
    end
  end

endmodule
