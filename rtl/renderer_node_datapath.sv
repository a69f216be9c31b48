// Lattice node pipeline, one output channel of one node per cycle.
module renderer_node_datapath (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic         snapshot,
    input  logic [143:0] matrix,
    input  logic [269:0] tone_knots,
    input  logic [12:0]  gain,
    input  logic         bank,

    input  logic         start,
    input  logic         flush,
    output logic         finished,

    output logic         lattice_write_valid,
    output logic [2:0]   lattice_write_class,
    output logic [7:0]   lattice_write_addr,
    output logic [29:0]  lattice_write_data,
    input  logic         lattice_write_ready
);

  // SNAPSHOT
  logic         matrix_clk;
  logic         tone_clk;
  logic [143:0] matrix_copy;
  logic [269:0] tone_copy;

  renderer_clock_gate u_matrix_gate (
      .clk     (clk),
      .enable  (snapshot),
      .scan_en (scan_en),
      .gclk    (matrix_clk)
  );

  renderer_clock_gate u_tone_gate (
      .clk     (clk),
      .enable  (snapshot),
      .scan_en (scan_en),
      .gclk    (tone_clk)
  );

  always_ff @(posedge matrix_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      matrix_copy <= '0;
    end else begin
      matrix_copy <= matrix;
    end
  end

  always_ff @(posedge tone_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tone_copy <= '0;
    end else begin
      tone_copy <= tone_knots;
    end
  end

  // PIPELINE CONTROL
  // Every rank holds while the colour mapper reads, so each read cycle delays the build by one.
  logic       advance;
  logic       issue_valid;
  logic [3:0] issue_i;
  logic [3:0] issue_j;
  logic [3:0] issue_k;
  logic [1:0] issue_channel;
  logic       issue_last;
  logic       product_valid;
  logic [1:0] product_channel;
  logic       mix_valid;
  logic [1:0] mix_channel;
  logic       knot_valid;
  logic [1:0] knot_channel;
  logic       tone_valid;
  logic [1:0] tone_channel;
  logic       word_complete;

  assign advance       = lattice_write_ready;
  assign issue_last    = (issue_i == 4'd8) & (issue_j == 4'd8) & (issue_k == 4'd8) & (issue_channel == 2'd2);
  assign word_complete = tone_valid & (tone_channel == 2'd2);

  // Node order: channel fastest, then k, j, i
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid   <= 1'b0;
      issue_i       <= '0;
      issue_j       <= '0;
      issue_k       <= '0;
      issue_channel <= '0;
    end else if (flush) begin
      issue_valid <= 1'b0;
    end else if (start) begin
      issue_valid   <= 1'b1;
      issue_i       <= '0;
      issue_j       <= '0;
      issue_k       <= '0;
      issue_channel <= '0;
    end else if (issue_valid & advance) begin
      if (issue_last) begin
        issue_valid <= 1'b0;
      end
      if (issue_channel != 2'd2) begin
        issue_channel <= issue_channel + 2'd1;
      end else begin
        issue_channel <= '0;
        if (issue_k != 4'd8) begin
          issue_k <= issue_k + 4'd1;
        end else begin
          issue_k <= '0;
          if (issue_j != 4'd8) begin
            issue_j <= issue_j + 4'd1;
          end else begin
            issue_j <= '0;
            issue_i <= issue_i + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid   <= 1'b0;
      product_channel <= '0;
      mix_valid       <= 1'b0;
      mix_channel     <= '0;
      knot_valid      <= 1'b0;
      knot_channel    <= '0;
      tone_valid      <= 1'b0;
      tone_channel    <= '0;
    end else if (flush) begin
      product_valid <= 1'b0;
      mix_valid     <= 1'b0;
      knot_valid    <= 1'b0;
      tone_valid    <= 1'b0;
    end else if (advance) begin
      product_valid   <= issue_valid;
      product_channel <= issue_channel;
      mix_valid       <= product_valid;
      mix_channel     <= product_channel;
      knot_valid      <= mix_valid;
      knot_channel    <= mix_channel;
      tone_valid      <= knot_valid;
      tone_channel    <= knot_channel;
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = advance & (issue_valid | product_valid | mix_valid | knot_valid | tone_valid);

  renderer_clock_gate u_datapath_gate (
      .clk     (clk),
      .enable  (datapath_enable),
      .scan_en (scan_en),
      .gclk    (datapath_clk)
  );

  // MATRIX PRODUCTS
  // Node inputs are 512 i, 512 j, 512 k, so the factor 512 is folded into the rounding below.
  logic        [47:0] matrix_row;
  logic signed [19:0] product_r;
  logic signed [19:0] product_g;
  logic signed [19:0] product_b;
  logic signed [19:0] product_r_next;
  logic signed [19:0] product_g_next;
  logic signed [19:0] product_b_next;

  always_comb begin
    case (issue_channel)
      2'd0:    matrix_row = matrix_copy[47:0];
      2'd1:    matrix_row = matrix_copy[95:48];
      default: matrix_row = matrix_copy[143:96];
    endcase
  end

  assign product_r_next = $signed(matrix_row[15:0]) * $signed({1'b0, issue_i});
  assign product_g_next = $signed(matrix_row[31:16]) * $signed({1'b0, issue_j});
  assign product_b_next = $signed(matrix_row[47:32]) * $signed({1'b0, issue_k});

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_r <= '0;
      product_g <= '0;
      product_b <= '0;
    end else begin
      product_r <= product_r_next;
      product_g <= product_g_next;
      product_b <= product_b_next;
    end
  end

  // MIX AND CLAMP
  // (512 s + 1024) >> 11 equals (s + 2) >> 2 for the row sum s.
  logic signed [20:0] mix_sum;
  logic signed [20:0] mix_scaled;
  logic        [12:0] mix_clamped;
  logic        [12:0] mix_value;

  assign mix_sum     = product_r + product_g + product_b + 21'sd2;
  assign mix_scaled  = mix_sum >>> 2;
  assign mix_clamped = mix_scaled[20]          ? 13'd0 :
                       (mix_scaled > 21'sd4096) ? 13'd4096 :
                                                  mix_scaled[12:0];

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mix_value <= '0;
    end else begin
      mix_value <= mix_clamped;
    end
  end

  // KNOT SELECT
  logic        [89:0] curve;
  logic        [2:0]  knot_index;
  logic        [9:0]  knot_fraction_next;
  logic        [9:0]  knot_low;
  logic        [9:0]  knot_high;
  logic        [9:0]  knot_base;
  logic signed [10:0] knot_slope;
  logic        [9:0]  knot_fraction;

  always_comb begin
    case (mix_channel)
      2'd0:    curve = tone_copy[89:0];
      2'd1:    curve = tone_copy[179:90];
      default: curve = tone_copy[269:180];
    endcase
  end

  // m = 4096 takes the last segment with e = 512
  assign knot_index         = mix_value[12] ? 3'd7 : mix_value[11:9];
  assign knot_fraction_next = mix_value[12] ? 10'd512 : {1'b0, mix_value[8:0]};
  assign knot_low           = curve[knot_index * 10 +: 10];
  assign knot_high          = curve[knot_index * 10 + 10 +: 10];

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      knot_base     <= '0;
      knot_slope    <= '0;
      knot_fraction <= '0;
    end else begin
      knot_base     <= knot_low;
      knot_slope    <= $signed({1'b0, knot_high}) - $signed({1'b0, knot_low});
      knot_fraction <= knot_fraction_next;
    end
  end

  // TONE INTERPOLATION
  // The result lies between the two knots, so ten bits hold it.
  logic signed [20:0] tone_product;
  logic signed [20:0] tone_step;
  logic        [9:0]  tone_value;

  assign tone_product = knot_slope * $signed({1'b0, knot_fraction}) + 21'sd256;
  assign tone_step    = tone_product >>> 9;

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tone_value <= '0;
    end else begin
      tone_value <= knot_base + tone_step[9:0];
    end
  end

  // GAIN AND NODE WORD
  // Gains never exceed 4096, so the scaled channel stays within ten bits.
  logic [22:0] scaled;
  logic [9:0]  channel_out;
  logic [9:0]  red_out;
  logic [9:0]  green_out;
  logic [3:0]  write_i;
  logic [3:0]  write_j;
  logic [3:0]  write_k;
  logic [6:0]  write_word;
  logic        write_last;

  assign scaled      = tone_value * gain + 23'd2048;
  assign channel_out = scaled[21:12];
  assign write_word  = 7'd25 * write_i[3:1] + 7'd5 * write_j[3:1] + {4'd0, write_k[3:1]};

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      red_out             <= '0;
      green_out           <= '0;
      lattice_write_data  <= '0;
      lattice_write_class <= '0;
      lattice_write_addr  <= '0;
    end else if (tone_valid) begin
      case (tone_channel)
        2'd0: begin
          red_out <= channel_out;
        end
        2'd1: begin
          green_out <= channel_out;
        end
        default: begin
          lattice_write_data  <= {red_out, green_out, channel_out};
          lattice_write_class <= {write_i[0], write_j[0], write_k[0]};
          lattice_write_addr  <= {bank, write_word};
        end
      endcase
    end
  end

  // WRITE PORT
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lattice_write_valid <= 1'b0;
      write_last          <= 1'b0;
      write_i             <= '0;
      write_j             <= '0;
      write_k             <= '0;
    end else if (flush) begin
      lattice_write_valid <= 1'b0;
    end else if (start) begin
      write_i <= '0;
      write_j <= '0;
      write_k <= '0;
    end else if (advance) begin
      lattice_write_valid <= word_complete;
      if (word_complete) begin
        write_last <= (write_i == 4'd8) & (write_j == 4'd8) & (write_k == 4'd8);
        if (write_k != 4'd8) begin
          write_k <= write_k + 4'd1;
        end else begin
          write_k <= '0;
          if (write_j != 4'd8) begin
            write_j <= write_j + 4'd1;
          end else begin
            write_j <= '0;
            write_i <= write_i + 4'd1;
          end
        end
      end
    end
  end

  assign finished = lattice_write_valid & write_last & lattice_write_ready;

endmodule
