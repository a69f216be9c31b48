// Sensor filters, target gain and the one-sided cap by the frame's power estimate.
module renderer_gain_filter (
    input  logic        clk,
    input  logic        core_rst_n,

    input  logic        sensor_ambient_valid,
    input  logic [11:0] sensor_ambient,
    input  logic        sensor_temp_valid,
    input  logic [11:0] sensor_temp,

    input  logic [3:0]  filter_ka,
    input  logic [3:0]  filter_kt,
    input  logic [12:0] ambient_offset,
    input  logic [11:0] ambient_slope,
    input  logic [11:0] temp_knee,
    input  logic [11:0] temp_slope,
    input  logic [31:0] limit,
    input  logic [31:0] limit_low,
    input  logic [12:0] gain_step,

    output logic [15:0] filtered_ambient,
    output logic [15:0] filtered_temp,
    output logic [12:0] gain_target,

    input  logic        gain_start,
    input  logic [39:0] gain_estimate,
    input  logic [12:0] gain_rendered,
    output logic        gain_done,
    output logic [12:0] gain_next,
    output logic        gain_capped
);

  // SENSOR SAMPLES
  // A sample is used only in the cycle after its valid, so the registers load every cycle.
  logic        ambient_valid;
  logic [11:0] ambient_sample;
  logic        temp_valid;
  logic [11:0] temp_sample;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ambient_valid  <= 1'b0;
      ambient_sample <= '0;
      temp_valid     <= 1'b0;
      temp_sample    <= '0;
    end else begin
      ambient_valid  <= sensor_ambient_valid;
      ambient_sample <= sensor_ambient;
      temp_valid     <= sensor_temp_valid;
      temp_sample    <= sensor_temp;
    end
  end

  // RECURSIVE FILTERS
  logic signed [16:0] ambient_difference;
  logic signed [16:0] ambient_delta;
  logic signed [16:0] temp_difference;
  logic signed [16:0] temp_delta;

  assign ambient_difference = $signed({1'b0, ambient_sample, 4'b0000}) - $signed({1'b0, filtered_ambient});
  assign ambient_delta      = ambient_difference >>> filter_ka;
  assign temp_difference    = $signed({1'b0, temp_sample, 4'b0000}) - $signed({1'b0, filtered_temp});
  assign temp_delta         = temp_difference >>> filter_kt;

  // The sum stays within 0 to 65520 for every shift, so the carry out is dropped.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filtered_ambient <= '0;
      filtered_temp    <= '0;
    end else begin
      if (ambient_valid) begin
        filtered_ambient <= filtered_ambient + ambient_delta[15:0];
      end
      if (temp_valid) begin
        filtered_temp <= filtered_temp + temp_delta[15:0];
      end
    end
  end

  // TARGET GAIN
  // One shift-add multiplier takes the three products in turn. A pass runs only after a new
  // sample or a change of the mapping, so the engine is quiet while its inputs hold.
  typedef enum logic [1:0] {
    TARGET_IDLE,
    TARGET_AMBIENT,
    TARGET_TEMP,
    TARGET_PRODUCT
  } target_phase_t;

  target_phase_t target_phase;
  logic [3:0]    target_count;
  logic [25:0]   target_product;
  logic [12:0]   target_multiplicand;
  logic [12:0]   ambient_gain;
  logic [12:0]   used_offset;
  logic [11:0]   used_ambient_slope;
  logic [11:0]   used_knee;
  logic [11:0]   used_temp_slope;
  logic          target_stale;
  logic          mapping_changed;
  logic          target_begin;
  logic [13:0]   target_sum;
  logic [14:0]   ambient_sum;
  logic [12:0]   ambient_gain_next;
  logic [11:0]   temp_over;
  logic [12:0]   temp_gain;

  assign mapping_changed = (ambient_offset != used_offset)
                         | (ambient_slope != used_ambient_slope)
                         | (temp_knee != used_knee)
                         | (temp_slope != used_temp_slope);

  assign target_begin = (target_phase == TARGET_IDLE) & (target_stale | mapping_changed);

  assign target_sum = {1'b0, target_product[25:13]} + (target_product[0] ? {1'b0, target_multiplicand} : 14'd0);

  // ga = min(4096, offset + ((a >> 4) slope_a) >> 10)
  assign ambient_sum       = {2'b00, used_offset} + {1'b0, target_product[23:10]};
  assign ambient_gain_next = (ambient_sum > 15'd4096) ? 13'd4096 : ambient_sum[12:0];

  // over = max(0, (t >> 4) - knee), gt = 4096 - min(4096, (over slope_t) >> 6)
  assign temp_over = (filtered_temp[15:4] > used_knee) ? (filtered_temp[15:4] - used_knee) : 12'd0;
  assign temp_gain = (target_product[23:6] > 18'd4096) ? 13'd0 : (13'd4096 - target_product[18:6]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_phase        <= TARGET_IDLE;
      target_count        <= '0;
      target_product      <= '0;
      target_multiplicand <= '0;
      ambient_gain        <= 13'd4096;
      used_offset         <= '0;
      used_ambient_slope  <= '0;
      used_knee           <= '0;
      used_temp_slope     <= '0;
      gain_target         <= 13'd4096;
    end else if (target_begin) begin
      target_phase        <= TARGET_AMBIENT;
      target_count        <= '0;
      target_product      <= {14'd0, ambient_slope};
      target_multiplicand <= {1'b0, filtered_ambient[15:4]};
      used_offset         <= ambient_offset;
      used_ambient_slope  <= ambient_slope;
      used_knee           <= temp_knee;
      used_temp_slope     <= temp_slope;
    end else if (target_phase != TARGET_IDLE) begin
      if (target_count != 4'd13) begin
        target_product <= {target_sum, target_product[12:1]};
        target_count   <= target_count + 4'd1;
      end else begin
        target_count <= '0;
        case (target_phase)
          TARGET_AMBIENT: begin
            ambient_gain        <= ambient_gain_next;
            target_product      <= {14'd0, used_temp_slope};
            target_multiplicand <= {1'b0, temp_over};
            target_phase        <= TARGET_TEMP;
          end
          TARGET_TEMP: begin
            target_product      <= {13'd0, temp_gain};
            target_multiplicand <= ambient_gain;
            target_phase        <= TARGET_PRODUCT;
          end
          default: begin
            gain_target  <= target_product[24:12];
            target_phase <= TARGET_IDLE;
          end
        endcase
      end
    end
  end

  // A sample taken during a pass marks the result stale, so another pass follows.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_stale <= 1'b0;
    end else if (ambient_valid | temp_valid) begin
      target_stale <= 1'b1;
    end else if (target_begin) begin
      target_stale <= 1'b0;
    end
  end

  // POWER CAP
  // The quotient g H / E is needed only when E > H, so it is below g and takes 13 steps.
  // The product g LIMIT shifts LIMIT out of the low end, 32 steps with a 14-bit adder.
  // Each division step takes three cycles. The trial subtraction runs as a low and a high half
  // with the borrow registered between them, and the remainder is chosen in the third cycle
  // from a registered sign, because the choice fans out to the whole remainder.
  // gain_estimate and gain_rendered hold from gain_start to gain_done. A new gain_start restarts
  // the computation.
  typedef enum logic [1:0] {
    CAP_IDLE,
    CAP_MULTIPLY,
    CAP_DIVIDE,
    CAP_FINISH
  } cap_state_t;

  typedef enum logic [1:0] {
    DIVIDE_LOW,
    DIVIDE_HIGH,
    DIVIDE_CHOOSE
  } divide_phase_t;

  cap_state_t    cap_state;
  divide_phase_t divide_phase;

  logic [4:0]  cap_count;
  logic [12:0] cap_rise;
  logic [12:0] cap_target;
  logic        cap_over;
  logic        cap_under;
  logic [52:0] cap_work;
  logic [13:0] multiply_sum;
  logic [44:0] multiply_next;
  logic [40:0] divide_shifted;
  logic [21:0] divide_low_trial;
  logic [21:0] divide_high_trial;
  logic [39:0] divide_trial;
  logic        divide_borrow;
  logic        divide_fits;
  logic [52:0] divide_next;
  logic [13:0] gain_raised;
  logic [13:0] gain_candidate;

  assign multiply_sum  = {1'b0, cap_work[44:32]} + (cap_work[0] ? {1'b0, gain_rendered} : 14'd0);
  assign multiply_next = {multiply_sum, cap_work[31:1]};

  // Restoring division: remainder in [52:13], dividend bits leave at [12], quotient enters at [0]
  assign divide_shifted   = {cap_work[52:13], cap_work[12]};
  assign divide_low_trial = {1'b0, divide_shifted[20:0]} - {1'b0, gain_estimate[20:0]};

  // The borrow sits one place below both high halves, so that the high half is a single
  // two-operand subtraction.
  assign divide_high_trial = {1'b0, divide_shifted[40:21], 1'b0} - {2'b00, gain_estimate[39:21], divide_borrow};

  assign divide_next = divide_fits ? {divide_trial, cap_work[11:0], 1'b1}
                                   : {divide_shifted[39:0], cap_work[11:0], 1'b0};

  // Next gain before the target bound
  assign gain_raised    = {1'b0, gain_rendered} + {1'b0, cap_rise};
  assign gain_candidate = cap_over  ? {1'b0, cap_work[12:0]} :
                          cap_under ? gain_raised :
                                      {1'b0, gain_rendered};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_state     <= CAP_IDLE;
      cap_count     <= '0;
      cap_rise      <= '0;
      cap_target    <= '0;
      cap_over      <= 1'b0;
      cap_under     <= 1'b0;
      cap_work      <= '0;
      divide_phase  <= DIVIDE_LOW;
      divide_trial  <= '0;
      divide_borrow <= 1'b0;
      divide_fits   <= 1'b0;
      gain_done     <= 1'b0;
      gain_next     <= 13'd4096;
      gain_capped   <= 1'b0;
    end else begin
      gain_done <= 1'b0;
      if (gain_start) begin
        cap_state    <= CAP_MULTIPLY;
        cap_count    <= '0;
        cap_rise     <= gain_step;
        cap_target   <= gain_target;
        cap_over     <= gain_estimate > {limit, 8'd0};
        cap_under    <= gain_estimate[39:8] < limit_low;
        cap_work     <= {21'd0, limit};
        divide_phase <= DIVIDE_LOW;
      end else begin
        case (cap_state)
          CAP_MULTIPLY: begin
            cap_count <= cap_count + 5'd1;
            if (cap_count == 5'd31) begin
              cap_work  <= {multiply_next, 8'd0};
              cap_count <= '0;
              cap_state <= CAP_DIVIDE;
            end else begin
              cap_work <= {8'd0, multiply_next};
            end
          end
          CAP_DIVIDE: begin
            case (divide_phase)
              DIVIDE_LOW: begin
                divide_trial[20:0] <= divide_low_trial[20:0];
                divide_borrow      <= divide_low_trial[21];
                divide_phase       <= DIVIDE_HIGH;
              end
              DIVIDE_HIGH: begin
                divide_trial[39:21] <= divide_high_trial[19:1];
                divide_fits         <= ~divide_high_trial[21];
                divide_phase        <= DIVIDE_CHOOSE;
              end
              default: begin
                cap_work     <= divide_next;
                cap_count    <= cap_count + 5'd1;
                divide_phase <= DIVIDE_LOW;
                if (cap_count == 5'd12) begin
                  cap_state <= CAP_FINISH;
                end
              end
            endcase
          end
          CAP_FINISH: begin
            gain_next   <= (gain_candidate > {1'b0, cap_target}) ? cap_target : gain_candidate[12:0];
            gain_capped <= cap_over;
            gain_done   <= 1'b1;
            cap_state   <= CAP_IDLE;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
