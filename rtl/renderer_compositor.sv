// Sprite compositor: slot hit test, glyph coverage fetch and two alpha blends.
module renderer_compositor #(
    parameter int SPRITE_SLOTS = 8
) (
    input  logic                       clk,
    input  logic                       core_rst_n,
    input  logic                       scan_en,

    input  logic                       s0_valid,
    input  logic                       s0_sof,
    input  logic                       s0_sol,
    input  logic [35:0]                s0_data,
    input  logic [10:0]                s0_x,
    input  logic [10:0]                s0_y,

    input  logic [SPRITE_SLOTS-1:0]    slot_enable,
    input  logic [SPRITE_SLOTS-1:0]    slot_macro,
    input  logic [2*SPRITE_SLOTS-1:0]  slot_stride,
    input  logic [11*SPRITE_SLOTS-1:0] slot_x,
    input  logic [11*SPRITE_SLOTS-1:0] slot_y,
    input  logic [7*SPRITE_SLOTS-1:0]  slot_width,
    input  logic [7*SPRITE_SLOTS-1:0]  slot_height,
    input  logic [8*SPRITE_SLOTS-1:0]  slot_base,
    input  logic [36*SPRITE_SLOTS-1:0] slot_color,

    input  logic                       glyph_req,
    input  logic                       glyph_write,
    input  logic                       glyph_macro,
    input  logic [7:0]                 glyph_addr,
    input  logic [31:0]                glyph_wdata,
    output logic                       glyph_done,
    output logic [31:0]                glyph_rdata,

    output logic                       s4_valid,
    output logic                       s4_sof,
    output logic                       s4_sol,
    output logic [1:0]                 s4_phase,
    output logic [35:0]                s4_data
);

  localparam int N = SPRITE_SLOTS;

  // S1 HIT TEST
  logic [N-1:0]      hit_test;
  logic [N-1:0][7:0] word_test;
  logic [N-1:0][3:0] pixel_test;

  for (genvar s = 0; s < N; s++) begin : g_slot
    logic [11:0] dx;
    logic [11:0] dy;
    logic        inside_x;
    logic        inside_y;
    logic [7:0]  row_offset;

    // Both differences stay in 12 bits, so a pixel left of or above the slot is negative.
    assign dx = {1'b0, s0_x} - {1'b0, slot_x[11*s +: 11]};
    assign dy = {1'b0, s0_y} - {1'b0, slot_y[11*s +: 11]};

    assign inside_x = ~dx[11] & (dx[10:7] == 4'd0) & (dx[6:0] < slot_width[7*s +: 7]);
    assign inside_y = ~dy[11] & (dy[10:7] == 4'd0) & (dy[6:0] < slot_height[7*s +: 7]);

    assign hit_test[s] = s0_valid & slot_enable[s] & inside_x & inside_y;

    assign row_offset = dy[7:0] << slot_stride[2*s +: 2];

    assign word_test[s] = slot_base[8*s +: 8] + row_offset + {5'd0, dx[6:4]};

    assign pixel_test[s] = dx[3:0];
  end

  logic              s1_valid;
  logic              s1_sof;
  logic              s1_sol;
  logic [1:0]        s1_phase;
  logic [35:0]       s1_data;
  logic [N-1:0]      s1_hit;
  logic [N-1:0][7:0] s1_word;
  logic [N-1:0][3:0] s1_pixel;

  // The hits stay on the free clock because the fetch decision reads them in every cycle. Held
  // hits would start fetches in empty cycles and hold off register accesses to the glyph macros.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_sol   <= 1'b0;
      s1_phase <= '0;
      s1_hit   <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_sof   <= s0_sof;
      s1_sol   <= s0_sol;
      s1_phase <= {s0_y[0], s0_x[0]};
      s1_hit   <= hit_test;
    end
  end

  // S1 data
  logic s1_clock;

  renderer_clock_gate u_s1_gate (
      .clk     (clk),
      .enable  (s0_valid),
      .scan_en (scan_en),
      .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_data  <= '0;
      s1_word  <= '0;
      s1_pixel <= '0;
    end else begin
      s1_data  <= s0_data;
      s1_word  <= word_test;
      s1_pixel <= pixel_test;
    end
  end

  // S2 PRIORITY AND FETCH
  logic [1:0][N-1:0] macro_hit;
  logic [1:0][N-1:0] winner;
  logic [1:0]        winner_found;
  logic [1:0][7:0]   winner_word;
  logic [1:0][3:0]   winner_pixel;
  logic [1:0]        last_valid;
  logic [1:0][7:0]   last_word;
  logic [1:0]        fetch;
  logic [1:0]        access;
  logic              access_issued;
  logic              read_issued;

  assign macro_hit[0] = s1_hit & ~slot_macro;
  assign macro_hit[1] = s1_hit & slot_macro;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [N-1:0] claimed;

    // Lowest slot index wins on each macro
    assign claimed[0] = 1'b0;
    for (genvar s = 1; s < N; s++) begin : g_claim
      assign claimed[s] = claimed[s-1] | macro_hit[m][s-1];
    end

    assign winner[m] = macro_hit[m] & ~claimed;
    assign winner_found[m] = |macro_hit[m];

    always_comb begin
      winner_word[m]  = '0;
      winner_pixel[m] = '0;
      for (int s = 0; s < N; s++) begin
        winner_word[m]  = winner_word[m] | ({8{winner[m][s]}} & s1_word[s]);
        winner_pixel[m] = winner_pixel[m] | ({4{winner[m][s]}} & s1_pixel[s]);
      end
    end

    // A word is read only when it differs from the last word read on this macro.
    assign fetch[m] = winner_found[m] & ~(last_valid[m] & (winner_word[m] == last_word[m]));

    // Register access takes the macro in a cycle without a fetch.
    assign access[m] = glyph_req & (glyph_macro == 1'(m)) & ~access_issued & ~glyph_done & ~fetch[m];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        last_valid[m] <= 1'b0;
        last_word[m]  <= '0;
      end else if (fetch[m]) begin
        last_valid[m] <= 1'b1;
        last_word[m]  <= winner_word[m];
      end else if (access[m]) begin
        last_valid[m] <= 1'b0;
      end
    end
  end

  // GLYPH MACROS
  logic [1:0]        glyph_enable;
  logic [1:0]        glyph_write_enable;
  logic [1:0][7:0]   glyph_word_addr;
  logic [31:0]       glyph0_rdata;
  logic [31:0]       glyph1_rdata;

  assign glyph_enable       = fetch | access;
  assign glyph_write_enable = access & {2{glyph_write}};
  assign glyph_word_addr[0] = fetch[0] ? winner_word[0] : glyph_addr;
  assign glyph_word_addr[1] = fetch[1] ? winner_word[1] : glyph_addr;

  renderer_sram u_glyph0 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (glyph_enable[0]),
      .write   (glyph_write_enable[0]),
      .addr    (glyph_word_addr[0]),
      .wdata   (glyph_wdata),
      .rdata   (glyph0_rdata)
  );

  renderer_sram u_glyph1 (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (glyph_enable[1]),
      .write   (glyph_write_enable[1]),
      .addr    (glyph_word_addr[1]),
      .wdata   (glyph_wdata),
      .rdata   (glyph1_rdata)
  );

  // REGISTER ACCESS HANDSHAKE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_issued <= 1'b0;
      read_issued   <= 1'b0;
      glyph_done    <= 1'b0;
    end else begin
      access_issued <= |access;
      read_issued   <= (|access) & ~glyph_write;
      glyph_done    <= access_issued & glyph_req;
    end
  end

  // The read word is captured straight from the macro pins on a gated clock.
  logic read_clock;

  renderer_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_issued),
      .scan_en (scan_en),
      .gclk    (read_clock)
  );

  always_ff @(posedge read_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      glyph_rdata <= '0;
    end else begin
      glyph_rdata <= glyph_macro ? glyph1_rdata : glyph0_rdata;
    end
  end

  logic              s2_valid;
  logic              s2_sof;
  logic              s2_sol;
  logic [1:0]        s2_phase;
  logic [35:0]       s2_data;
  logic [1:0][N-1:0] s2_winner;
  logic [1:0]        s2_found;
  logic [1:0][3:0]   s2_pixel;
  logic [1:0]        s2_fetch;

  // The fetch flags enable the word gates, so they must clear in an empty cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_sof   <= 1'b0;
      s2_sol   <= 1'b0;
      s2_phase <= '0;
      s2_fetch <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_sof   <= s1_sof;
      s2_sol   <= s1_sol;
      s2_phase <= s1_phase;
      s2_fetch <= fetch;
    end
  end

  // S2 data
  logic s2_clock;

  renderer_clock_gate u_s2_gate (
      .clk     (clk),
      .enable  (s1_valid),
      .scan_en (scan_en),
      .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_data   <= '0;
      s2_winner <= '0;
      s2_found  <= '0;
      s2_pixel  <= '0;
    end else begin
      s2_data   <= s1_data;
      s2_winner <= winner;
      s2_found  <= winner_found;
      s2_pixel  <= winner_pixel;
    end
  end

  // S3 GLYPH CAPTURE
  // Word flops load only after a fetch, so they keep the last word read for pixels that reuse it.
  // They must not load on every valid pixel: a register access can take the macro in the cycle
  // of a reusing pixel's fetch decision, and the macro output then holds the access's word.
  logic [1:0]        word_clock;
  logic [31:0]       s3_word0;
  logic [31:0]       s3_word1;
  logic [1:0][31:0]  s3_word;

  renderer_clock_gate u_word0_gate (
      .clk     (clk),
      .enable  (s2_fetch[0]),
      .scan_en (scan_en),
      .gclk    (word_clock[0])
  );

  renderer_clock_gate u_word1_gate (
      .clk     (clk),
      .enable  (s2_fetch[1]),
      .scan_en (scan_en),
      .gclk    (word_clock[1])
  );

  always_ff @(posedge word_clock[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_word0 <= '0;
    end else begin
      s3_word0 <= glyph0_rdata;
    end
  end

  always_ff @(posedge word_clock[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_word1 <= '0;
    end else begin
      s3_word1 <= glyph1_rdata;
    end
  end

  assign s3_word[0] = s3_word0;
  assign s3_word[1] = s3_word1;

  // S3 BLEND PRECOMPUTATION
  logic [1:0][35:0] winner_color;

  for (genvar m = 0; m < 2; m++) begin : g_color
    always_comb begin
      winner_color[m] = '0;
      for (int s = 0; s < N; s++) begin
        winner_color[m] = winner_color[m] | ({36{s2_winner[m][s]}} & slot_color[36*s +: 36]);
      end
    end
  end

  // Per channel: the G0 blend for each nonzero coverage, and the G1 colour terms plus rounding.
  logic [2:0][11:0] lower_partial;
  logic [2:0][11:0] lower_mostly;
  logic [2:0][14:0] upper_light;
  logic [2:0][15:0] upper_heavy;

  for (genvar c = 0; c < 3; c++) begin : g_precompute
    logic [11:0] pixel;
    logic [11:0] lower;
    logic [11:0] upper;
    logic [15:0] partial_sum;
    logic [15:0] mostly_sum;

    assign pixel = s2_data[12*c +: 12];
    assign lower = winner_color[0][12*c +: 12];
    assign upper = winner_color[1][12*c +: 12];

    assign partial_sum = {1'b0, pixel, 3'd0} + {3'd0, pixel, 1'b0} + {4'd0, pixel} + {2'd0, lower, 2'd0} + {4'd0, lower} + 16'd8;
    assign mostly_sum  = {2'd0, pixel, 2'd0} + {4'd0, pixel} + {1'b0, lower, 3'd0} + {3'd0, lower, 1'b0} + {4'd0, lower} + 16'd8;

    assign lower_partial[c] = partial_sum[15:4];
    assign lower_mostly[c]  = mostly_sum[15:4];
    assign upper_light[c]   = {1'b0, upper, 2'd0} + {3'd0, upper} + 15'd8;
    assign upper_heavy[c]   = {1'b0, upper, 3'd0} + {3'd0, upper, 1'b0} + {4'd0, upper} + 16'd8;
  end

  // Coverage pixel decoded ahead of S4, empty when no slot wins on the macro
  logic [1:0][15:0] pixel_select;

  for (genvar m = 0; m < 2; m++) begin : g_select
    for (genvar i = 0; i < 16; i++) begin : g_pixel
      assign pixel_select[m][i] = s2_found[m] & (s2_pixel[m] == 4'(i));
    end
  end

  logic              s3_valid;
  logic              s3_sof;
  logic              s3_sol;
  logic [1:0]        s3_phase;
  logic [35:0]       s3_pixel;
  logic [35:0]       s3_lower_color;
  logic [35:0]       s3_upper_color;
  logic [2:0][11:0]  s3_lower_partial;
  logic [2:0][11:0]  s3_lower_mostly;
  logic [2:0][14:0]  s3_upper_light;
  logic [2:0][15:0]  s3_upper_heavy;
  logic [1:0][15:0]  s3_select;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_sof   <= 1'b0;
      s3_sol   <= 1'b0;
      s3_phase <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_sof   <= s2_sof;
      s3_sol   <= s2_sol;
      s3_phase <= s2_phase;
    end
  end

  // S3 data
  logic s3_clock;

  renderer_clock_gate u_s3_gate (
      .clk     (clk),
      .enable  (s2_valid),
      .scan_en (scan_en),
      .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s3_pixel         <= '0;
      s3_lower_color   <= '0;
      s3_upper_color   <= '0;
      s3_lower_partial <= '0;
      s3_lower_mostly  <= '0;
      s3_upper_light   <= '0;
      s3_upper_heavy   <= '0;
      s3_select        <= '0;
    end else begin
      s3_pixel         <= s2_data;
      s3_lower_color   <= winner_color[0];
      s3_upper_color   <= winner_color[1];
      s3_lower_partial <= lower_partial;
      s3_lower_mostly  <= lower_mostly;
      s3_upper_light   <= upper_light;
      s3_upper_heavy   <= upper_heavy;
      s3_select        <= pixel_select;
    end
  end

  // S4 COVERAGE SELECT AND BLEND
  logic [1:0][1:0] coverage;

  for (genvar m = 0; m < 2; m++) begin : g_coverage
    always_comb begin
      coverage[m] = '0;
      for (int i = 0; i < 16; i++) begin
        coverage[m] = coverage[m] | ({2{s3_select[m][i]}} & s3_word[m][2*i +: 2]);
      end
    end
  end

  // Both coverages are decoded into one select line per result first. The encoded pair fed
  // every result multiplexer and, with that fanout, sat on the worst path.
  logic [3:0] lower_chosen;
  logic [3:0] light_chosen;
  logic [3:0] heavy_chosen;
  logic       upper_chosen;

  for (genvar k = 0; k < 4; k++) begin : g_chosen
    assign lower_chosen[k] = (coverage[1] == 2'd0) & (coverage[0] == 2'(k));
    assign light_chosen[k] = (coverage[1] == 2'd1) & (coverage[0] == 2'(k));
    assign heavy_chosen[k] = (coverage[1] == 2'd2) & (coverage[0] == 2'(k));
  end

  assign upper_chosen = coverage[1] == 2'd3;

  logic [35:0] blended;

  for (genvar c = 0; c < 3; c++) begin : g_blend
    logic [3:0][11:0] lower_choice;
    logic [3:0][11:0] light_choice;
    logic [3:0][11:0] heavy_choice;

    // G0 candidates
    assign lower_choice[0] = s3_pixel[12*c +: 12];
    assign lower_choice[1] = s3_lower_partial[c];
    assign lower_choice[2] = s3_lower_mostly[c];
    assign lower_choice[3] = s3_lower_color[12*c +: 12];

    // G1 blends of every G0 candidate, so the adders run in parallel with the coverage select.
    for (genvar k = 0; k < 4; k++) begin : g_candidate
      logic [15:0] light_sum;
      logic [15:0] heavy_sum;

      assign light_sum = {1'b0, lower_choice[k], 3'd0} + {3'd0, lower_choice[k], 1'b0} + {4'd0, lower_choice[k]} + {1'b0, s3_upper_light[c]};
      assign heavy_sum = {2'd0, lower_choice[k], 2'd0} + {4'd0, lower_choice[k]} + s3_upper_heavy[c];

      assign light_choice[k] = light_sum[15:4];
      assign heavy_choice[k] = heavy_sum[15:4];
    end

    // Result selection
    always_comb begin
      blended[12*c +: 12] = {12{upper_chosen}} & s3_upper_color[12*c +: 12];
      for (int k = 0; k < 4; k++) begin
        blended[12*c +: 12] = blended[12*c +: 12] | ({12{lower_chosen[k]}} & lower_choice[k]);
        blended[12*c +: 12] = blended[12*c +: 12] | ({12{light_chosen[k]}} & light_choice[k]);
        blended[12*c +: 12] = blended[12*c +: 12] | ({12{heavy_chosen[k]}} & heavy_choice[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
      s4_sof   <= 1'b0;
      s4_sol   <= 1'b0;
      s4_phase <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_sof   <= s3_sof;
      s4_sol   <= s3_sol;
      s4_phase <= s3_phase;
    end
  end

  // S4 data
  logic s4_clock;

  renderer_clock_gate u_s4_gate (
      .clk     (clk),
      .enable  (s3_valid),
      .scan_en (scan_en),
      .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s4_data <= '0;
    end else begin
      s4_data <= blended;
    end
  end

endmodule
