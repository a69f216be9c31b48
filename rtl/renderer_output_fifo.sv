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

  assign pixel_departed = out_valid & out_ready;
  assign storage_empty  = stored == 4'd0;

  // STORAGE
  // The port input delay leaves only a shallow cone behind out_ready, so no entry gate depends on
  // it. Every arriving pixel is written at the write pointer, and the pointer moves past it only
  // when the pixel does not go straight to the output register.
  logic [STORAGE_DEPTH-1:0][31:0] entry;

  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [31:0] entry_pixel;

    renderer_clock_gate u_gate (
        .clk     (clk),
        .enable  (s10_valid & (write_pointer == 4'(i))),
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

  // NEXT STATE FOR EACH SINK RESPONSE
  // Each next state is formed from registered state twice, for a pixel taken (out_ready high) and
  // held (out_ready low), and out_ready only selects between them. A pixel goes straight to the
  // output register when nothing waits ahead of it.
  logic [3:0]  write_pointer_step;
  logic [3:0]  read_pointer_step;
  logic [31:0] head_pixel;
  logic        push_taken;
  logic        push_held;
  logic        bypass_taken;
  logic        bypass_held;
  logic        refill_taken;

  assign write_pointer_step = (write_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
  assign read_pointer_step  = (read_pointer == 4'(STORAGE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
  assign head_pixel         = entry[read_pointer];

  assign bypass_taken = s10_valid & storage_empty;
  assign bypass_held  = s10_valid & storage_empty & ~out_valid;
  assign refill_taken = out_valid & ~storage_empty;
  assign push_taken   = s10_valid & ~bypass_taken;
  assign push_held    = s10_valid & ~bypass_held;

  logic [3:0]  write_pointer_taken;
  logic [3:0]  write_pointer_held;
  logic [3:0]  read_pointer_taken;
  logic [3:0]  stored_taken;
  logic [3:0]  stored_held;
  logic        out_valid_taken;
  logic        out_valid_held;
  logic [31:0] out_pixel_taken;
  logic [31:0] out_pixel_held;

  assign write_pointer_taken = push_taken ? write_pointer_step : write_pointer;
  assign write_pointer_held  = push_held ? write_pointer_step : write_pointer;
  assign read_pointer_taken  = refill_taken ? read_pointer_step : read_pointer;
  assign stored_taken        = stored + {3'd0, push_taken} - {3'd0, refill_taken};
  assign stored_held         = stored + {3'd0, push_held};

  always_comb begin
    if (refill_taken) begin
      out_valid_taken = 1'b1;
      out_pixel_taken = head_pixel;
    end else if (bypass_taken) begin
      out_valid_taken = 1'b1;
      out_pixel_taken = {s10_sof, s10_sol, s10_data};
    end else begin
      out_valid_taken = 1'b0;
      out_pixel_taken = {out_sof, out_sol, out_data};
    end
  end

  always_comb begin
    if (bypass_held) begin
      out_valid_held = 1'b1;
      out_pixel_held = {s10_sof, s10_sol, s10_data};
    end else begin
      out_valid_held = out_valid;
      out_pixel_held = {out_sof, out_sol, out_data};
    end
  end

  // POINTERS AND OUTPUT REGISTER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      out_valid     <= 1'b0;
      out_sof       <= 1'b0;
      out_sol       <= 1'b0;
      out_data      <= '0;
    end else if (out_ready) begin
      write_pointer                <= write_pointer_taken;
      read_pointer                 <= read_pointer_taken;
      stored                       <= stored_taken;
      out_valid                    <= out_valid_taken;
      {out_sof, out_sol, out_data} <= out_pixel_taken;
    end else begin
      write_pointer                <= write_pointer_held;
      stored                       <= stored_held;
      out_valid                    <= out_valid_held;
      {out_sof, out_sol, out_data} <= out_pixel_held;
    end
  end

endmodule
