// Overlay and ambient tone renderer, one pixel per clk cycle.
module renderer #(
    parameter int SPRITE_SLOTS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic [35:0] in_data,
    output logic        in_ready,

    output logic        out_valid,
    output logic        out_sof,
    output logic        out_sol,
    output logic [29:0] out_data,
    input  logic        out_ready,

    input  logic        sensor_ambient_valid,
    input  logic [11:0] sensor_ambient,
    input  logic        sensor_temp_valid,
    input  logic [11:0] sensor_temp,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

  localparam int N = SPRITE_SLOTS;

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  renderer_reset_sync u_core_reset (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_rst_n)
  );

  renderer_reset_sync u_port_reset (
      .clk       (reg_clk),
      .rst_n     (reg_rst_n),
      .test_mode (test_mode),
      .rst_n_out (port_rst_n)
  );

  // REGISTER PORT CROSSING
  logic        front_req;
  logic        front_write;
  logic [11:0] front_addr;
  logic [31:0] front_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  renderer_reg_front u_reg_front (
      .reg_clk      (reg_clk),
      .port_rst_n   (port_rst_n),
      .rst_n        (rst_n),
      .reg_req      (reg_req),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack),
      .reg_rdata    (reg_rdata),
      .front_req    (front_req),
      .front_write  (front_write),
      .front_addr   (front_addr),
      .front_wdata  (front_wdata),
      .bridge_ack   (bridge_ack),
      .bridge_rdata (bridge_rdata)
  );

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  renderer_reg_bridge u_reg_bridge (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .reg_rst_n    (reg_rst_n),
      .front_req    (front_req),
      .front_write  (front_write),
      .front_addr   (front_addr),
      .front_wdata  (front_wdata),
      .bridge_ack   (bridge_ack),
      .bridge_rdata (bridge_rdata),
      .access_valid (access_valid),
      .access_write (access_write),
      .access_addr  (access_addr),
      .access_wdata (access_wdata),
      .access_done  (access_done),
      .access_rdata (access_rdata)
  );

  // CONFIGURATION
  logic          sof_accepted;
  logic [N-1:0]  slot_enable;
  logic [N-1:0]  slot_macro;
  logic [2*N-1:0]  slot_stride;
  logic [11*N-1:0] slot_x;
  logic [11*N-1:0] slot_y;
  logic [7*N-1:0]  slot_width;
  logic [7*N-1:0]  slot_height;
  logic [8*N-1:0]  slot_base;
  logic [36*N-1:0] slot_color;
  logic          dither_enable;
  logic [143:0]  matrix;
  logic [269:0]  tone_knots;
  logic [323:0]  power_knots;
  logic [31:0]   limit;
  logic [31:0]   limit_low;
  logic [12:0]   gain_step;
  logic [3:0]    filter_ka;
  logic [3:0]    filter_kt;
  logic [12:0]   ambient_offset;
  logic [11:0]   ambient_slope;
  logic [11:0]   temp_knee;
  logic [11:0]   temp_slope;
  logic [15:0]   idle_limit;

  logic          glyph_req;
  logic          glyph_write;
  logic          glyph_macro;
  logic [7:0]    glyph_addr;
  logic [31:0]   glyph_wdata;
  logic          glyph_done;
  logic [31:0]   glyph_rdata;

  logic [6:0]    regen_status;
  logic          late_swap_event;
  logic          cancel_event;
  logic [12:0]   gain_used;
  logic [12:0]   gain_rendered;
  logic [12:0]   gain_target;
  logic [39:0]   estimate_used;
  logic [11:0]   line_length;
  logic [11:0]   line_count;
  logic          geometry_valid;
  logic [15:0]   filtered_ambient;
  logic [15:0]   filtered_temp;

  renderer_registers #(.SPRITE_SLOTS(N)) u_registers (
      .clk              (clk),
      .core_rst_n       (core_rst_n),
      .scan_en          (scan_en),
      .access_valid     (access_valid),
      .access_write     (access_write),
      .access_addr      (access_addr),
      .access_wdata     (access_wdata),
      .access_done      (access_done),
      .access_rdata     (access_rdata),
      .sof_accepted     (sof_accepted),
      .slot_enable      (slot_enable),
      .slot_macro       (slot_macro),
      .slot_stride      (slot_stride),
      .slot_x           (slot_x),
      .slot_y           (slot_y),
      .slot_width       (slot_width),
      .slot_height      (slot_height),
      .slot_base        (slot_base),
      .slot_color       (slot_color),
      .dither_enable    (dither_enable),
      .matrix           (matrix),
      .tone_knots       (tone_knots),
      .power_knots      (power_knots),
      .limit            (limit),
      .limit_low        (limit_low),
      .gain_step        (gain_step),
      .filter_ka        (filter_ka),
      .filter_kt        (filter_kt),
      .ambient_offset   (ambient_offset),
      .ambient_slope    (ambient_slope),
      .temp_knee        (temp_knee),
      .temp_slope       (temp_slope),
      .idle_limit       (idle_limit),
      .glyph_req        (glyph_req),
      .glyph_write      (glyph_write),
      .glyph_macro      (glyph_macro),
      .glyph_addr       (glyph_addr),
      .glyph_wdata      (glyph_wdata),
      .glyph_done       (glyph_done),
      .glyph_rdata      (glyph_rdata),
      .regen_status     (regen_status),
      .late_swap_event  (late_swap_event),
      .cancel_event     (cancel_event),
      .gain_used        (gain_used),
      .gain_target      (gain_target),
      .estimate_used    (estimate_used),
      .line_length      (line_length),
      .line_count       (line_count),
      .geometry_valid   (geometry_valid),
      .filtered_ambient (filtered_ambient),
      .filtered_temp    (filtered_temp)
  );

  // PIXEL INPUT (S0)
  logic        build_done;
  logic        pixel_departed;
  logic        s0_valid;
  logic        s0_sof;
  logic        s0_sol;
  logic [35:0] s0_data;
  logic [10:0] s0_x;
  logic [10:0] s0_y;
  logic        frame_end;
  logic        late_pixel;
  logic        blanking_long;
  logic        frame_had_end;

  renderer_pixel_input u_pixel_input (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .in_valid       (in_valid),
      .in_sof         (in_sof),
      .in_sol         (in_sol),
      .in_data        (in_data),
      .in_ready       (in_ready),
      .build_done     (build_done),
      .pixel_departed (pixel_departed),
      .idle_limit     (idle_limit),
      .s0_valid       (s0_valid),
      .s0_sof         (s0_sof),
      .s0_sol         (s0_sol),
      .s0_data        (s0_data),
      .s0_x           (s0_x),
      .s0_y           (s0_y),
      .sof_accepted   (sof_accepted),
      .frame_end      (frame_end),
      .late_pixel     (late_pixel),
      .frame_had_end  (frame_had_end),
      .blanking_long  (blanking_long),
      .line_length    (line_length),
      .line_count     (line_count),
      .geometry_valid (geometry_valid)
  );

  // COMPOSITOR (S1 to S4)
  logic        s4_valid;
  logic        s4_sof;
  logic        s4_sol;
  logic [1:0]  s4_phase;
  logic [35:0] s4_data;

  renderer_compositor #(.SPRITE_SLOTS(N)) u_compositor (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .s0_valid    (s0_valid),
      .s0_sof      (s0_sof),
      .s0_sol      (s0_sol),
      .s0_data     (s0_data),
      .s0_x        (s0_x),
      .s0_y        (s0_y),
      .slot_enable (slot_enable),
      .slot_macro  (slot_macro),
      .slot_stride (slot_stride),
      .slot_x      (slot_x),
      .slot_y      (slot_y),
      .slot_width  (slot_width),
      .slot_height (slot_height),
      .slot_base   (slot_base),
      .slot_color  (slot_color),
      .glyph_req   (glyph_req),
      .glyph_write (glyph_write),
      .glyph_macro (glyph_macro),
      .glyph_addr  (glyph_addr),
      .glyph_wdata (glyph_wdata),
      .glyph_done  (glyph_done),
      .glyph_rdata (glyph_rdata),
      .s4_valid    (s4_valid),
      .s4_sof      (s4_sof),
      .s4_sol      (s4_sol),
      .s4_phase    (s4_phase),
      .s4_data     (s4_data)
  );

  // COLOUR MAPPER (S5 to S9)
  logic        active_bank;
  logic        lattice_write_valid;
  logic [2:0]  lattice_write_class;
  logic [7:0]  lattice_write_addr;
  logic [29:0] lattice_write_data;
  logic        lattice_write_ready;
  logic        s9_valid;
  logic        s9_sof;
  logic        s9_sol;
  logic [1:0]  s9_phase;
  logic [35:0] s9_data;

  renderer_color_mapper u_color_mapper (
      .clk                 (clk),
      .core_rst_n          (core_rst_n),
      .scan_en             (scan_en),
      .active_bank         (active_bank),
      .s4_valid            (s4_valid),
      .s4_sof              (s4_sof),
      .s4_sol              (s4_sol),
      .s4_phase            (s4_phase),
      .s4_data             (s4_data),
      .lattice_write_valid (lattice_write_valid),
      .lattice_write_class (lattice_write_class),
      .lattice_write_addr  (lattice_write_addr),
      .lattice_write_data  (lattice_write_data),
      .lattice_write_ready (lattice_write_ready),
      .s9_valid            (s9_valid),
      .s9_sof              (s9_sof),
      .s9_sol              (s9_sol),
      .s9_phase            (s9_phase),
      .s9_data             (s9_data)
  );

  // DITHER (S10)
  logic        s10_valid;
  logic        s10_sof;
  logic        s10_sol;
  logic [29:0] s10_data;

  renderer_dither u_dither (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .dither_enable (dither_enable),
      .s9_valid      (s9_valid),
      .s9_sof        (s9_sof),
      .s9_sol        (s9_sol),
      .s9_phase      (s9_phase),
      .s9_data       (s9_data),
      .s10_valid     (s10_valid),
      .s10_sof       (s10_sof),
      .s10_sol       (s10_sol),
      .s10_data      (s10_data)
  );

  // OUTPUT FIFO (rank 11)
  renderer_output_fifo u_output_fifo (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .s10_valid      (s10_valid),
      .s10_sof        (s10_sof),
      .s10_sol        (s10_sol),
      .s10_data       (s10_data),
      .out_valid      (out_valid),
      .out_sof        (out_sof),
      .out_sol        (out_sol),
      .out_data       (out_data),
      .out_ready      (out_ready),
      .pixel_departed (pixel_departed)
  );

  // POWER ESTIMATOR
  logic [39:0] estimate_running;
  logic [39:0] estimate_previous;

  renderer_power_estimator u_power_estimator (
      .clk               (clk),
      .core_rst_n        (core_rst_n),
      .scan_en           (scan_en),
      .power_knots       (power_knots),
      .s10_valid         (s10_valid),
      .s10_sof           (s10_sof),
      .s10_data          (s10_data),
      .estimate_running  (estimate_running),
      .estimate_previous (estimate_previous)
  );

  // GAIN FILTER AND CAP
  logic        gain_start;
  logic [39:0] gain_estimate;
  logic        gain_done;
  logic [12:0] gain_next;
  logic        gain_capped;

  renderer_gain_filter u_gain_filter (
      .clk                  (clk),
      .core_rst_n           (core_rst_n),
      .sensor_ambient_valid (sensor_ambient_valid),
      .sensor_ambient       (sensor_ambient),
      .sensor_temp_valid    (sensor_temp_valid),
      .sensor_temp          (sensor_temp),
      .filter_ka            (filter_ka),
      .filter_kt            (filter_kt),
      .ambient_offset       (ambient_offset),
      .ambient_slope        (ambient_slope),
      .temp_knee            (temp_knee),
      .temp_slope           (temp_slope),
      .limit                (limit),
      .limit_low            (limit_low),
      .gain_step            (gain_step),
      .filtered_ambient     (filtered_ambient),
      .filtered_temp        (filtered_temp),
      .gain_target          (gain_target),
      .gain_start           (gain_start),
      .gain_estimate        (gain_estimate),
      .gain_rendered        (gain_rendered),
      .gain_done            (gain_done),
      .gain_next            (gain_next),
      .gain_capped          (gain_capped)
  );

  // REGENERATOR
  renderer_regenerator u_regenerator (
      .clk                 (clk),
      .core_rst_n          (core_rst_n),
      .scan_en             (scan_en),
      .sof_accepted        (sof_accepted),
      .frame_end           (frame_end),
      .late_pixel          (late_pixel),
      .frame_had_end       (frame_had_end),
      .blanking_long       (blanking_long),
      .estimate_running    (estimate_running),
      .estimate_previous   (estimate_previous),
      .matrix              (matrix),
      .tone_knots          (tone_knots),
      .gain_start          (gain_start),
      .gain_estimate       (gain_estimate),
      .gain_done           (gain_done),
      .gain_next           (gain_next),
      .gain_capped         (gain_capped),
      .gain_used           (gain_used),
      .gain_rendered       (gain_rendered),
      .estimate_used       (estimate_used),
      .active_bank         (active_bank),
      .build_done          (build_done),
      .lattice_write_valid (lattice_write_valid),
      .lattice_write_class (lattice_write_class),
      .lattice_write_addr  (lattice_write_addr),
      .lattice_write_data  (lattice_write_data),
      .lattice_write_ready (lattice_write_ready),
      .regen_status        (regen_status),
      .late_swap_event     (late_swap_event),
      .cancel_event        (cancel_event)
  );

  // SCAN
  // Chains are stitched after placement; the outputs stand here tied low.
  assign scan_out = '0;

endmodule
