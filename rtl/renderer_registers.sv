// Core-side register file with working copies, shadow copies and status.
module renderer_registers #(
    parameter int SPRITE_SLOTS = 8
) (
    input  logic                      clk,
    input  logic                      core_rst_n,
    input  logic                      scan_en,

    input  logic                      access_valid,
    input  logic                      access_write,
    input  logic [11:0]               access_addr,
    input  logic [31:0]               access_wdata,
    output logic                      access_done,
    output logic [31:0]               access_rdata,

    input  logic                      sof_accepted,
    output logic [SPRITE_SLOTS-1:0]   slot_enable,
    output logic [SPRITE_SLOTS-1:0]   slot_macro,
    output logic [2*SPRITE_SLOTS-1:0]  slot_stride,
    output logic [11*SPRITE_SLOTS-1:0] slot_x,
    output logic [11*SPRITE_SLOTS-1:0] slot_y,
    output logic [7*SPRITE_SLOTS-1:0]  slot_width,
    output logic [7*SPRITE_SLOTS-1:0]  slot_height,
    output logic [8*SPRITE_SLOTS-1:0]  slot_base,
    output logic [36*SPRITE_SLOTS-1:0] slot_color,
    output logic                      dither_enable,
    output logic [143:0]              matrix,
    output logic [269:0]              tone_knots,
    output logic [323:0]              power_knots,
    output logic [31:0]               limit,
    output logic [31:0]               limit_low,
    output logic [12:0]               gain_step,
    output logic [3:0]                filter_ka,
    output logic [3:0]                filter_kt,
    output logic [12:0]               ambient_offset,
    output logic [11:0]               ambient_slope,
    output logic [11:0]               temp_knee,
    output logic [11:0]               temp_slope,
    output logic [15:0]               idle_limit,

    output logic                      glyph_req,
    output logic                      glyph_write,
    output logic                      glyph_macro,
    output logic [7:0]                glyph_addr,
    output logic [31:0]               glyph_wdata,
    input  logic                      glyph_done,
    input  logic [31:0]               glyph_rdata,

    input  logic [6:0]                regen_status,
    input  logic                      late_swap_event,
    input  logic                      cancel_event,
    input  logic [12:0]               gain_used,
    input  logic [12:0]               gain_target,
    input  logic [39:0]               estimate_used,
    input  logic [11:0]               line_length,
    input  logic [11:0]               line_count,
    input  logic                      geometry_valid,
    input  logic [15:0]               filtered_ambient,
    input  logic [15:0]               filtered_temp
);

  localparam int N = SPRITE_SLOTS;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_DITHER      = 12'h003;
  localparam logic [11:0] ADDR_GAIN        = 12'h004;
  localparam logic [11:0] ADDR_ESTIMATE_LO = 12'h005;
  localparam logic [11:0] ADDR_ESTIMATE_HI = 12'h006;
  localparam logic [11:0] ADDR_GEOMETRY    = 12'h007;
  localparam logic [11:0] ADDR_LIMIT       = 12'h008;
  localparam logic [11:0] ADDR_LIMIT_LOW   = 12'h009;
  localparam logic [11:0] ADDR_GAIN_STEP   = 12'h00A;
  localparam logic [11:0] ADDR_FILTER      = 12'h00B;
  localparam logic [11:0] ADDR_AMBIENT_MAP = 12'h00C;
  localparam logic [11:0] ADDR_TEMP_MAP    = 12'h00D;
  localparam logic [11:0] ADDR_IDLE_LIMIT  = 12'h00E;
  localparam logic [11:0] ADDR_FILTERED    = 12'h00F;
  localparam logic [11:0] ADDR_MATRIX      = 12'h010;
  localparam logic [11:0] ADDR_TONE        = 12'h020;
  localparam logic [11:0] ADDR_POWER       = 12'h050;
  localparam logic [11:0] ADDR_SLOT        = 12'h080;

  localparam logic [31:0] DEVICE_ID = 32'h52454E44;

  // ACCESS DECODE
  // Plain registers complete in the cycle of the request, glyph words when the compositor
  // has found a free cycle on the macro.
  logic glyph_select;
  logic write_strobe;

  assign glyph_select = (access_addr[11:10] == 2'b00) & (access_addr[9] ^ access_addr[8]);
  assign write_strobe = access_valid & access_write & ~glyph_select;

  assign access_done = access_valid & (~glyph_select | glyph_done);

  // GLYPH PORT
  assign glyph_req   = access_valid & glyph_select;
  assign glyph_write = access_write;
  assign glyph_macro = access_addr[9];
  assign glyph_addr  = access_addr[7:0];
  assign glyph_wdata = access_wdata;

  // CONTROL AND STATUS
  // A new event in the cycle of a write-one-to-clear keeps its bit set.
  logic apply;
  logic apply_now;
  logic late_swap;
  logic cancelled;
  logic ctrl_write;
  logic status_write;

  assign ctrl_write   = write_strobe & (access_addr == ADDR_CTRL);
  assign status_write = write_strobe & (access_addr == ADDR_STATUS);
  assign apply_now    = apply & sof_accepted;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply     <= 1'b0;
      late_swap <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      apply     <= (ctrl_write & access_wdata[0]) | (apply & ~sof_accepted);
      late_swap <= late_swap_event | (late_swap & ~(status_write & access_wdata[0]));
      cancelled <= cancel_event | (cancelled & ~(status_write & access_wdata[6]));
    end
  end

  // SCALAR REGISTERS
  logic        scalar_shadow_clk;
  logic        dither_working;
  logic [31:0] limit_working;
  logic [31:0] limit_low_working;
  logic [12:0] gain_step_working;
  logic [3:0]  filter_ka_working;
  logic [3:0]  filter_kt_working;
  logic [12:0] ambient_offset_working;
  logic [11:0] ambient_slope_working;
  logic [11:0] temp_knee_working;
  logic [11:0] temp_slope_working;
  logic [15:0] idle_limit_working;

  renderer_clock_gate u_scalar_shadow_gate (
      .clk     (clk),
      .enable  (apply_now),
      .scan_en (scan_en),
      .gclk    (scalar_shadow_clk)
  );

  renderer_config_register #(.WIDTH(1), .RESET(1'b1)) u_dither (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_DITHER)),
      .wdata      (access_wdata[0]),
      .shadow_clk (scalar_shadow_clk),
      .working    (dither_working),
      .shadow     (dither_enable)
  );

  renderer_config_register #(.WIDTH(32), .RESET(32'hFFFF_FFFF)) u_limit (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_LIMIT)),
      .wdata      (access_wdata),
      .shadow_clk (scalar_shadow_clk),
      .working    (limit_working),
      .shadow     (limit)
  );

  renderer_config_register #(.WIDTH(32), .RESET(32'hFFFF_FFFF)) u_limit_low (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_LIMIT_LOW)),
      .wdata      (access_wdata),
      .shadow_clk (scalar_shadow_clk),
      .working    (limit_low_working),
      .shadow     (limit_low)
  );

  renderer_config_register #(.WIDTH(13), .RESET(13'd4096)) u_gain_step (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_GAIN_STEP)),
      .wdata      (access_wdata[12:0]),
      .shadow_clk (scalar_shadow_clk),
      .working    (gain_step_working),
      .shadow     (gain_step)
  );

  renderer_config_register #(.WIDTH(8), .RESET({4'd2, 4'd2})) u_filter (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_FILTER)),
      .wdata      (access_wdata[7:0]),
      .shadow_clk (scalar_shadow_clk),
      .working    ({filter_kt_working, filter_ka_working}),
      .shadow     ({filter_kt, filter_ka})
  );

  renderer_config_register #(.WIDTH(25), .RESET({12'd0, 13'd4096})) u_ambient_map (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_AMBIENT_MAP)),
      .wdata      ({access_wdata[27:16], access_wdata[12:0]}),
      .shadow_clk (scalar_shadow_clk),
      .working    ({ambient_slope_working, ambient_offset_working}),
      .shadow     ({ambient_slope, ambient_offset})
  );

  renderer_config_register #(.WIDTH(24), .RESET({12'd0, 12'd4095})) u_temp_map (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_TEMP_MAP)),
      .wdata      ({access_wdata[27:16], access_wdata[11:0]}),
      .shadow_clk (scalar_shadow_clk),
      .working    ({temp_slope_working, temp_knee_working}),
      .shadow     ({temp_slope, temp_knee})
  );

  renderer_config_register #(.WIDTH(16), .RESET(16'd1024)) u_idle_limit (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_strobe & (access_addr == ADDR_IDLE_LIMIT)),
      .wdata      (access_wdata[15:0]),
      .shadow_clk (scalar_shadow_clk),
      .working    (idle_limit_working),
      .shadow     (idle_limit)
  );

  // MATRIX
  logic [143:0] matrix_working;
  logic         matrix_shadow_clk;

  renderer_clock_gate u_matrix_shadow_gate (
      .clk     (clk),
      .enable  (apply_now),
      .scan_en (scan_en),
      .gclk    (matrix_shadow_clk)
  );

  for (genvar k = 0; k < 9; k++) begin : g_matrix
    localparam logic [15:0] RESET = (k % 4 == 0) ? 16'h0800 : 16'h0000;

    renderer_config_register #(.WIDTH(16), .RESET(RESET)) u_register (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == ADDR_MATRIX + 12'(k))),
        .wdata      (access_wdata[15:0]),
        .shadow_clk (matrix_shadow_clk),
        .working    (matrix_working[16*k +: 16]),
        .shadow     (matrix[16*k +: 16])
    );
  end

  // TONE CURVES
  logic [269:0] tone_working;
  logic         tone_shadow_clk;

  renderer_clock_gate u_tone_shadow_gate (
      .clk     (clk),
      .enable  (apply_now),
      .scan_en (scan_en),
      .gclk    (tone_shadow_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_tone_channel
    for (genvar n = 0; n < 9; n++) begin : g_knot
      localparam logic [9:0] RESET = (n == 8) ? 10'd1023 : 10'(128 * n);

      renderer_config_register #(.WIDTH(10), .RESET(RESET)) u_register (
          .clk        (clk),
          .core_rst_n (core_rst_n),
          .scan_en    (scan_en),
          .write      (write_strobe & (access_addr == ADDR_TONE + 12'(16 * c + n))),
          .wdata      (access_wdata[9:0]),
          .shadow_clk (tone_shadow_clk),
          .working    (tone_working[10*(9*c+n) +: 10]),
          .shadow     (tone_knots[10*(9*c+n) +: 10])
      );
    end
  end

  // POWER CURVES
  logic [323:0] power_working;
  logic         power_shadow_clk;

  renderer_clock_gate u_power_shadow_gate (
      .clk     (clk),
      .enable  (apply_now),
      .scan_en (scan_en),
      .gclk    (power_shadow_clk)
  );

  for (genvar c = 0; c < 3; c++) begin : g_power_channel
    for (genvar n = 0; n < 9; n++) begin : g_knot
      localparam logic [11:0] RESET = (n == 8) ? 12'd4095 : 12'(512 * n);

      renderer_config_register #(.WIDTH(12), .RESET(RESET)) u_register (
          .clk        (clk),
          .core_rst_n (core_rst_n),
          .scan_en    (scan_en),
          .write      (write_strobe & (access_addr == ADDR_POWER + 12'(16 * c + n))),
          .wdata      (access_wdata[11:0]),
          .shadow_clk (power_shadow_clk),
          .working    (power_working[12*(9*c+n) +: 12]),
          .shadow     (power_knots[12*(9*c+n) +: 12])
      );
    end
  end

  // SPRITE SLOTS
  logic [32*N-1:0] slot_ctrl_read;
  logic [32*N-1:0] slot_pos_read;
  logic [32*N-1:0] slot_size_read;
  logic [32*N-1:0] slot_base_read;
  logic [32*N-1:0] slot_color_lo_read;
  logic [32*N-1:0] slot_color_hi_read;

  for (genvar s = 0; s < N; s++) begin : g_slot
    localparam logic [11:0] BASE = ADDR_SLOT + 12'(8 * s);

    logic        shadow_clk;
    logic        enable_working;
    logic        macro_working;
    logic [1:0]  stride_working;
    logic [10:0] x_working;
    logic [10:0] y_working;
    logic [6:0]  width_working;
    logic [6:0]  height_working;
    logic [7:0]  base_working;
    logic [31:0] color_lo_working;
    logic [3:0]  color_hi_working;

    renderer_clock_gate u_shadow_gate (
        .clk     (clk),
        .enable  (apply_now),
        .scan_en (scan_en),
        .gclk    (shadow_clk)
    );

    renderer_config_register #(.WIDTH(4), .RESET(4'd0)) u_ctrl (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == BASE)),
        .wdata      ({access_wdata[5:4], access_wdata[1:0]}),
        .shadow_clk (shadow_clk),
        .working    ({stride_working, macro_working, enable_working}),
        .shadow     ({slot_stride[2*s +: 2], slot_macro[s], slot_enable[s]})
    );

    renderer_config_register #(.WIDTH(22), .RESET(22'd0)) u_pos (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == BASE + 12'd1)),
        .wdata      ({access_wdata[26:16], access_wdata[10:0]}),
        .shadow_clk (shadow_clk),
        .working    ({y_working, x_working}),
        .shadow     ({slot_y[11*s +: 11], slot_x[11*s +: 11]})
    );

    renderer_config_register #(.WIDTH(14), .RESET(14'd0)) u_size (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == BASE + 12'd2)),
        .wdata      ({access_wdata[22:16], access_wdata[6:0]}),
        .shadow_clk (shadow_clk),
        .working    ({height_working, width_working}),
        .shadow     ({slot_height[7*s +: 7], slot_width[7*s +: 7]})
    );

    renderer_config_register #(.WIDTH(8), .RESET(8'd0)) u_base (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == BASE + 12'd3)),
        .wdata      (access_wdata[7:0]),
        .shadow_clk (shadow_clk),
        .working    (base_working),
        .shadow     (slot_base[8*s +: 8])
    );

    renderer_config_register #(.WIDTH(32), .RESET(32'd0)) u_color_lo (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == BASE + 12'd4)),
        .wdata      (access_wdata),
        .shadow_clk (shadow_clk),
        .working    (color_lo_working),
        .shadow     (slot_color[36*s +: 32])
    );

    renderer_config_register #(.WIDTH(4), .RESET(4'd0)) u_color_hi (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .write      (write_strobe & (access_addr == BASE + 12'd5)),
        .wdata      (access_wdata[3:0]),
        .shadow_clk (shadow_clk),
        .working    (color_hi_working),
        .shadow     (slot_color[36*s+32 +: 4])
    );

    // Read words
    assign slot_ctrl_read[32*s +: 32]     = {26'd0, stride_working, 2'd0, macro_working, enable_working};
    assign slot_pos_read[32*s +: 32]      = {5'd0, y_working, 5'd0, x_working};
    assign slot_size_read[32*s +: 32]     = {9'd0, height_working, 9'd0, width_working};
    assign slot_base_read[32*s +: 32]     = {24'd0, base_working};
    assign slot_color_lo_read[32*s +: 32] = color_lo_working;
    assign slot_color_hi_read[32*s +: 32] = {28'd0, color_hi_working};
  end

  // READ MULTIPLEXER
  // Selects are one-hot, so the words are merged by AND-OR rather than a priority chain.
  logic [31:0] status_word;
  logic [31:0] read_word;

  // The regenerator drives its status in place with zeros at the sticky and geometry bits.
  assign status_word = {25'd0, regen_status | {cancelled, geometry_valid, 4'd0, late_swap}};

  always_comb begin
    read_word = '0;
    read_word |= {32{access_addr == ADDR_ID}}          & DEVICE_ID;
    read_word |= {32{access_addr == ADDR_CTRL}}        & {31'd0, apply};
    read_word |= {32{access_addr == ADDR_STATUS}}      & status_word;
    read_word |= {32{access_addr == ADDR_DITHER}}      & {31'd0, dither_working};
    read_word |= {32{access_addr == ADDR_GAIN}}        & {3'd0, gain_target, 3'd0, gain_used};
    read_word |= {32{access_addr == ADDR_ESTIMATE_LO}} & estimate_used[31:0];
    read_word |= {32{access_addr == ADDR_ESTIMATE_HI}} & {24'd0, estimate_used[39:32]};
    read_word |= {32{access_addr == ADDR_GEOMETRY}}    & {4'd0, line_count, 4'd0, line_length};
    read_word |= {32{access_addr == ADDR_LIMIT}}       & limit_working;
    read_word |= {32{access_addr == ADDR_LIMIT_LOW}}   & limit_low_working;
    read_word |= {32{access_addr == ADDR_GAIN_STEP}}   & {19'd0, gain_step_working};
    read_word |= {32{access_addr == ADDR_FILTER}}      & {24'd0, filter_kt_working, filter_ka_working};
    read_word |= {32{access_addr == ADDR_AMBIENT_MAP}} & {4'd0, ambient_slope_working, 3'd0, ambient_offset_working};
    read_word |= {32{access_addr == ADDR_TEMP_MAP}}    & {4'd0, temp_slope_working, 4'd0, temp_knee_working};
    read_word |= {32{access_addr == ADDR_IDLE_LIMIT}}  & {16'd0, idle_limit_working};
    read_word |= {32{access_addr == ADDR_FILTERED}}    & {filtered_temp, filtered_ambient};

    for (int k = 0; k < 9; k++) begin
      read_word |= {32{access_addr == ADDR_MATRIX + 12'(k)}} & {16'd0, matrix_working[16*k +: 16]};
    end

    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < 9; n++) begin
        read_word |= {32{access_addr == ADDR_TONE + 12'(16 * c + n)}} & {22'd0, tone_working[10*(9*c+n) +: 10]};
        read_word |= {32{access_addr == ADDR_POWER + 12'(16 * c + n)}} & {20'd0, power_working[12*(9*c+n) +: 12]};
      end
    end

    for (int s = 0; s < N; s++) begin
      read_word |= {32{access_addr == ADDR_SLOT + 12'(8 * s)}}     & slot_ctrl_read[32*s +: 32];
      read_word |= {32{access_addr == ADDR_SLOT + 12'(8 * s + 1)}} & slot_pos_read[32*s +: 32];
      read_word |= {32{access_addr == ADDR_SLOT + 12'(8 * s + 2)}} & slot_size_read[32*s +: 32];
      read_word |= {32{access_addr == ADDR_SLOT + 12'(8 * s + 3)}} & slot_base_read[32*s +: 32];
      read_word |= {32{access_addr == ADDR_SLOT + 12'(8 * s + 4)}} & slot_color_lo_read[32*s +: 32];
      read_word |= {32{access_addr == ADDR_SLOT + 12'(8 * s + 5)}} & slot_color_hi_read[32*s +: 32];
    end
  end

  assign access_rdata = glyph_select ? glyph_rdata : read_word;

endmodule
