// Output FIFO of 16 pixels: the output register and 15 storage entries on gated clocks.
module renderer_output_fifo (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        s10_valid,
    input  logic        s10_sof,
    input  logic        s10_sol,
    input  logic [29:0] s10_data,

    output logic        out_valid,
    output logic        out_sof,
    output logic        out_sol,
    output logic [29:0] out_data,
    input  logic        out_ready,
    output logic        pixel_departed
);

  localparam int STORAGE_DEPTH = 15;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] stored;
  logic       storage_empty;
  logic       head_from_input;
  logic       head_from_storage;
  logic       push;

  assign pixel_departed = out_valid & out_ready;
  assign storage_empty  = stored == 4'd0;

  // A pixel goes straight to the output register when nothing waits ahead of it.
  assign head_from_input   = s10_valid & storage_empty & (~out_valid | out_ready);
  assign head_from_storage = pixel_departed & ~storage_empty;
  assign push              = s10_valid & ~head_from_input;

  // STORAGE
  logic [STORAGE_DEPTH-1:0][31:0] entry;

  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [31:0] entry_pixel;

    renderer_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (write_pointer == 4'(i))),
        .scan_en (scan_en),
        .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_pixel <= '0;
      end else begin
        entry_pixel <= {s10_sof, s10_sol, s10_data};
      end
    end

    assign entry[i] = entry_pixel;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_from_storage) begin
        read_pointer <= (read_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored <= stored + {3'd0, push} - {3'd0, head_from_storage};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_sol   <= 1'b0;
      out_data  <= '0;
    end else if (head_from_storage) begin
      out_valid <= 1'b1;
      {out_sof, out_sol, out_data} <= entry[read_pointer];
    end else if (head_from_input) begin
      out_valid <= 1'b1;
      out_sof   <= s10_sof;
      out_sol   <= s10_sol;
      out_data  <= s10_data;
    end else if (pixel_departed) begin
      out_valid <= 1'b0;
    end
  end

endmodule
