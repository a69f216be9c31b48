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
  logic line_start;

  assign accept       = in_valid & in_ready;
  assign sof_accepted = accept & in_sof;
  assign line_start   = in_sof | in_sol;

  // POSITION
  logic        started;
  logic [10:0] x_next;
  logic [10:0] y_next;

  always_comb begin
    if (!started || in_sof) begin
      x_next = '0;
      y_next = '0;
    end else if (in_sol) begin
      x_next = '0;
      y_next = s0_y + 11'd1;
    end else begin
      x_next = s0_x + 11'd1;
      y_next = s0_y;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
      s0_sof   <= 1'b0;
      s0_sol   <= 1'b0;
      s0_data  <= '0;
      s0_x     <= '0;
      s0_y     <= '0;
      started  <= 1'b0;
    end else begin
      s0_valid <= accept;
      if (accept) begin
        s0_sof  <= in_sof;
        s0_sol  <= in_sol;
        s0_data <= in_data;
        s0_x    <= x_next;
        s0_y    <= y_next;
        started <= 1'b1;
      end
    end
  end

  // LEARNED GEOMETRY
  // Lengths count from a marker only, so a stream picked up mid-line or mid-frame teaches nothing.
  logic line_seen;
  logic frame_seen;
  logic length_learned;
  logic count_learned;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_seen      <= 1'b0;
      frame_seen     <= 1'b0;
      length_learned <= 1'b0;
      count_learned  <= 1'b0;
      line_length    <= '0;
      line_count     <= '0;
    end else if (accept) begin
      if (line_start) begin
        line_seen <= 1'b1;
      end
      if (line_start && line_seen) begin
        length_learned <= 1'b1;
        line_length    <= {1'b0, s0_x} + 12'd1;
      end
      if (in_sof) begin
        frame_seen <= 1'b1;
      end
      if (in_sof && frame_seen) begin
        count_learned <= 1'b1;
        line_count    <= {1'b0, s0_y} + 12'd1;
      end
    end
  end

  assign geometry_valid = length_learned & count_learned;

  // FRAME END
  logic        predicted_done;
  logic        predicted_end;
  logic        armed;
  logic [15:0] idle_count;
  logic [15:0] idle_next;
  logic        idle_end;
  logic        end_next;

  assign predicted_end = accept & geometry_valid & (in_sof | ~predicted_done)
                       & ({1'b0, x_next} == line_length - 12'd1)
                       & ({1'b0, y_next} == line_count - 12'd1);

  always_comb begin
    if (accept) begin
      idle_next = '0;
    end else if (idle_count != 16'hFFFF) begin
      idle_next = idle_count + 16'd1;
    end else begin
      idle_next = idle_count;
    end
  end

  assign idle_end = ~accept & armed & (idle_next == idle_limit);
  assign end_next = predicted_end | idle_end;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      predicted_done <= 1'b0;
      armed          <= 1'b0;
      idle_count     <= '0;
      frame_end      <= 1'b0;
    end else begin
      idle_count <= idle_next;
      frame_end  <= end_next;
      if (accept) begin
        predicted_done <= predicted_end | (predicted_done & ~in_sof);
        armed          <= ~predicted_end;
      end else if (idle_end) begin
        armed <= 1'b0;
      end
    end
  end

  // LATE PIXELS AND BLANKING
  logic        ended;
  logic [12:0] blanking_count;

  assign frame_had_end = ~started | ended;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ended          <= 1'b0;
      late_pixel     <= 1'b0;
      blanking_count <= '0;
      blanking_long  <= 1'b0;
    end else begin
      ended      <= end_next | (ended & ~sof_accepted);
      late_pixel <= accept & ~in_sof & ended;
      if (end_next) begin
        blanking_count <= 13'd1;
      end else if (blanking_count < 13'(BLANKING_LONG)) begin
        blanking_count <= blanking_count + 13'd1;
      end
      if (sof_accepted && ended) begin
        blanking_long <= blanking_count >= 13'(BLANKING_LONG);
      end
    end
  end

  // INPUT CREDIT
  // Pixels in flight plus FIFO entries never exceed the FIFO depth, so the pipeline needs no stall.
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;

  assign outstanding_next = outstanding + {4'd0, accept} - {4'd0, pixel_departed};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      in_ready    <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      in_ready    <= build_done & (outstanding_next < 5'(FIFO_DEPTH));
    end
  end

endmodule
