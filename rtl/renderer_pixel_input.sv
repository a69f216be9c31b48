// Pixel input register with position, learned geometry, frame-end events and the input credit.
module renderer_pixel_input (
    input  logic        clk,
    input  logic        core_rst_n,

    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic [35:0] in_data,
    output logic        in_ready,

    input  logic        build_done,
    input  logic        pixel_departed,
    input  logic [15:0] idle_limit,

    output logic        s0_valid,
    output logic        s0_sof,
    output logic        s0_sol,
    output logic [35:0] s0_data,
    output logic [10:0] s0_x,
    output logic [10:0] s0_y,

    output logic        sof_accepted,
    output logic        frame_end,
    output logic        late_pixel,
    output logic        frame_had_end,
    output logic        blanking_long,
    output logic [11:0] line_length,
    output logic [11:0] line_count,
    output logic        geometry_valid
);

  localparam int FIFO_DEPTH = 16;
  localparam int BLANKING_LONG = 4096;

  logic accept;

  assign accept       = in_valid & in_ready;
  assign sof_accepted = accept & in_sof;

  // STATE BEFORE THE S0 PIXEL
  // The port input delay leaves only a shallow cone behind in_valid, in_sof and in_sol, so the
  // counters below run from the registered S0 markers. Each register holds its value from before
  // the pixel in S0, and the pixel's update is formed from it in the same cycle, so every output
  // keeps the cycle it had when the counters were loaded at the input transfer.
  logic        started_before;
  logic [10:0] x_before;
  logic [10:0] y_before;
  logic [10:0] x_step;
  logic [10:0] y_step;
  logic        line_seen_before;
  logic        frame_seen_before;
  logic        length_learned_before;
  logic        count_learned_before;
  logic [11:0] line_length_before;
  logic [11:0] line_count_before;
  logic [11:0] line_pixels_before;
  logic [11:0] frame_lines_before;
  logic        line_wide_before;
  logic        frame_tall_before;
  logic        length_wide_before;
  logic        count_tall_before;
  logic        predicted_done_before;
  logic        armed_before;
  logic [15:0] idle_step;
  logic        idle_match;
  logic        ended_before;
  logic        ended_once_before;
  logic [12:0] blanking_step;
  logic        blanking_long_before;

  logic started;
  logic line_start;

  assign started    = started_before | s0_valid;
  assign line_start = s0_sof | s0_sol;

  // INPUT REGISTER
  // The markers are also registered as the selects of the S0 position, so that S1 sees the
  // position one AND-OR after the registers.
  logic x_step_select;
  logic x_hold_select;
  logic y_step_select;
  logic y_hold_select;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s0_valid      <= 1'b0;
      s0_sof        <= 1'b0;
      s0_sol        <= 1'b0;
      s0_data       <= '0;
      x_step_select <= 1'b0;
      x_hold_select <= 1'b1;
      y_step_select <= 1'b0;
      y_hold_select <= 1'b1;
    end else begin
      s0_valid      <= accept;
      x_step_select <= accept & started & ~in_sof & ~in_sol;
      x_hold_select <= ~accept;
      y_step_select <= accept & started & ~in_sof & in_sol;
      y_hold_select <= ~accept | (started & ~in_sof & ~in_sol);
      if (accept) begin
        s0_sof  <= in_sof;
        s0_sol  <= in_sol;
        s0_data <= in_data;
      end
    end
  end

  // POSITION
  // x_step and y_step hold the previous position plus one. A pixel after a marker, and the first
  // pixel after reset, selects neither copy and lands at zero.
  assign s0_x = ({11{x_step_select}} & x_step) | ({11{x_hold_select}} & x_before);
  assign s0_y = ({11{y_step_select}} & y_step) | ({11{y_hold_select}} & y_before);

  // LEARNED GEOMETRY
  // Lengths count from a marker only, so a stream picked up mid-line or mid-frame teaches nothing.
  // They have 12-bit counts of their own, because x and y wrap at 2,048. A line or frame that
  // went past 2,048 is marked wide or tall and is never predicted, whatever its count reads.
  logic        line_seen;
  logic        frame_seen;
  logic        length_update;
  logic        count_update;
  logic        length_learned;
  logic        count_learned;
  logic [11:0] line_pixels;
  logic [11:0] line_pixels_step;
  logic [11:0] frame_lines;
  logic [11:0] frame_lines_step;
  logic        line_wide;
  logic        frame_tall;
  logic        length_wide;
  logic        count_tall;

  assign line_seen     = line_seen_before | (s0_valid & line_start);
  assign frame_seen    = frame_seen_before | (s0_valid & s0_sof);
  assign length_update = s0_valid & line_start & line_seen_before;
  assign count_update  = s0_valid & s0_sof & frame_seen_before;

  assign line_pixels_step = line_pixels_before + 12'd1;
  assign frame_lines_step = frame_lines_before + 12'd1;

  always_comb begin
    line_pixels = line_pixels_before;
    line_wide   = line_wide_before;
    frame_lines = frame_lines_before;
    frame_tall  = frame_tall_before;
    if (s0_valid) begin
      if (line_start) begin
        line_pixels = 12'd1;
        line_wide   = 1'b0;
      end else begin
        line_pixels = line_pixels_step;
        line_wide   = line_wide_before | (line_pixels_step == 12'd2049);
      end
      if (s0_sof) begin
        frame_lines = 12'd1;
        frame_tall  = 1'b0;
      end else if (s0_sol) begin
        frame_lines = frame_lines_step;
        frame_tall  = frame_tall_before | (frame_lines_step == 12'd2049);
      end
    end
  end

  assign length_learned = length_learned_before | length_update;
  assign count_learned  = count_learned_before | count_update;
  assign line_length    = length_update ? line_pixels_before : line_length_before;
  assign line_count     = count_update ? frame_lines_before : line_count_before;
  assign length_wide    = length_update ? line_wide_before : length_wide_before;
  assign count_tall     = count_update ? frame_tall_before : count_tall_before;

  assign geometry_valid = length_learned & count_learned;

  // FRAME END
  // predicted_done marks a frame end of either kind in this frame, so the predicted end comes at
  // most once a frame and never after an idle end.
  logic predicted_end;
  logic idle_end;
  logic predicted_done;
  logic armed;

  assign predicted_end = s0_valid & length_learned_before & count_learned_before
                       & ~length_wide_before & ~count_tall_before
                       & (s0_sof | ~predicted_done_before)
                       & ({1'b0, s0_x} == line_length_before - 12'd1)
                       & ({1'b0, s0_y} == line_count_before - 12'd1);

  assign idle_end  = ~s0_valid & armed_before & idle_match;
  assign frame_end = predicted_end | idle_end;

  always_comb begin
    if (s0_valid) begin
      predicted_done = predicted_end | (predicted_done_before & ~s0_sof);
      armed          = ~predicted_end;
    end else begin
      predicted_done = predicted_done_before | idle_end;
      armed          = armed_before & ~idle_end;
    end
  end

  // IDLE COUNT
  // idle_step is the idle count that the next cycle shows without a pixel, and idle_match compares
  // it with the limit of the cycle that counted it.
  logic [15:0] idle_count;
  logic [15:0] idle_step_next;

  assign idle_count = s0_valid ? 16'd0 : idle_step;

  assign idle_step_next = (idle_count != 16'hFFFF) ? idle_count + 16'd1 : idle_count;

  // LATE PIXELS AND BLANKING
  // The blanking is judged at every start of frame, from the latest frame end in whichever frame
  // it fell, and reads short until the first frame end after reset.
  logic        ended;
  logic        ended_once;
  logic [12:0] blanking_count;

  assign ended         = frame_end | (ended_before & ~(s0_valid & s0_sof));
  assign ended_once    = ended_once_before | frame_end;
  assign late_pixel    = s0_valid & ~s0_sof & ended_before;
  assign frame_had_end = ~started | ended;

  // blanking_step is the previous count plus one, up to BLANKING_LONG + 1, which marks a
  // previous count at the saturated BLANKING_LONG.
  always_comb begin
    if (frame_end) begin
      blanking_count = 13'd1;
    end else if (blanking_step > 13'(BLANKING_LONG)) begin
      blanking_count = 13'(BLANKING_LONG);
    end else begin
      blanking_count = blanking_step;
    end
  end

  assign blanking_long = (s0_valid & s0_sof) ? (ended_once_before & (blanking_step > 13'(BLANKING_LONG)))
                                           : blanking_long_before;

  // STATE REGISTERS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started_before        <= 1'b0;
      x_before              <= '0;
      y_before              <= '0;
      x_step                <= 11'd1;
      y_step                <= 11'd1;
      line_seen_before      <= 1'b0;
      frame_seen_before     <= 1'b0;
      length_learned_before <= 1'b0;
      count_learned_before  <= 1'b0;
      line_length_before    <= '0;
      line_count_before     <= '0;
      line_pixels_before    <= '0;
      frame_lines_before    <= '0;
      line_wide_before      <= 1'b0;
      frame_tall_before     <= 1'b0;
      length_wide_before    <= 1'b0;
      count_tall_before     <= 1'b0;
      predicted_done_before <= 1'b0;
      armed_before          <= 1'b0;
      idle_step             <= '0;
      idle_match            <= 1'b0;
      ended_before          <= 1'b0;
      ended_once_before     <= 1'b0;
      blanking_step         <= '0;
      blanking_long_before  <= 1'b0;
    end else begin
      started_before        <= started;
      x_before              <= s0_x;
      y_before              <= s0_y;
      x_step                <= s0_x + 11'd1;
      y_step                <= s0_y + 11'd1;
      line_seen_before      <= line_seen;
      frame_seen_before     <= frame_seen;
      length_learned_before <= length_learned;
      count_learned_before  <= count_learned;
      line_length_before    <= line_length;
      line_count_before     <= line_count;
      line_pixels_before    <= line_pixels;
      frame_lines_before    <= frame_lines;
      line_wide_before      <= line_wide;
      frame_tall_before     <= frame_tall;
      length_wide_before    <= length_wide;
      count_tall_before     <= count_tall;
      predicted_done_before <= predicted_done;
      armed_before          <= armed;
      idle_step             <= idle_step_next;
      idle_match            <= idle_step_next == idle_limit;
      ended_before          <= ended;
      ended_once_before     <= ended_once;
      blanking_step         <= blanking_count + 13'd1;
      blanking_long_before  <= blanking_long;
    end
  end

  // INPUT CREDIT
  // Pixels in flight plus FIFO entries never exceed the FIFO depth, so the pipeline needs no stall.
  // The count and the credit for each outcome of the transfers are formed from the registered
  // count, and the two port handshakes only select among them.
  logic [4:0] outstanding;
  logic [4:0] outstanding_up;
  logic [4:0] outstanding_down;
  logic [4:0] outstanding_next;
  logic       credit_up;
  logic       credit_hold;
  logic       credit_down;
  logic       credit_next;

  assign outstanding_up   = outstanding + 5'd1;
  assign outstanding_down = outstanding - 5'd1;
  assign credit_up        = build_done & (outstanding_up < 5'(FIFO_DEPTH));
  assign credit_hold      = build_done & (outstanding < 5'(FIFO_DEPTH));
  assign credit_down      = build_done & (outstanding_down < 5'(FIFO_DEPTH));

  always_comb begin
    case ({accept, pixel_departed})
      2'b10: begin
        outstanding_next = outstanding_up;
        credit_next      = credit_up;
      end
      2'b01: begin
        outstanding_next = outstanding_down;
        credit_next      = credit_down;
      end
      default: begin
        outstanding_next = outstanding;
        credit_next      = credit_hold;
      end
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      in_ready    <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      in_ready    <= credit_next;
    end
  end

endmodule
