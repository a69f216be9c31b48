`timescale 1ns/1ps

module fifo_compare_tb;

  localparam int FIFO_DEPTH = 16;
  localparam int PIPELINE_RANKS = 11;  // S0 to S10
  localparam int MISMATCH_LINES = 10;
  localparam real CLOCK_PERIOD = 7.143;

  // RUN SETTINGS
  integer seed = 1;
  integer cycles = 200000;
  integer state;

  function integer draw(input integer limit);
    draw = $unsigned($random(state)) % limit;
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // BOTH FIFOS
  logic        s10_valid;
  logic        s10_sof;
  logic        s10_sol;
  logic [29:0] s10_data;
  logic        out_ready = 1'b0;

  logic        frozen_valid;
  logic        frozen_sof;
  logic        frozen_sol;
  logic [29:0] frozen_data;
  logic        frozen_departed;
  logic        current_valid;
  logic        current_sof;
  logic        current_sol;
  logic [29:0] current_data;
  logic        current_departed;

  renderer_output_fifo_frozen u_frozen (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .s10_valid      (s10_valid),
      .s10_sof        (s10_sof),
      .s10_sol        (s10_sol),
      .s10_data       (s10_data),
      .out_valid      (frozen_valid),
      .out_sof        (frozen_sof),
      .out_sol        (frozen_sol),
      .out_data       (frozen_data),
      .out_ready      (out_ready),
      .pixel_departed (frozen_departed)
  );

  renderer_output_fifo u_current (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .s10_valid      (s10_valid),
      .s10_sof        (s10_sof),
      .s10_sol        (s10_sol),
      .s10_data       (s10_data),
      .out_valid      (current_valid),
      .out_sof        (current_sof),
      .out_sol        (current_sol),
      .out_data       (current_data),
      .out_ready      (out_ready),
      .pixel_departed (current_departed)
  );

  // UPSTREAM PIPELINE
  // The input credit follows the pixel input with build_done high, and S0 to S10 are a delay line
  // that never stalls, so the FIFO holds every pixel in flight. Ranks without a valid pixel carry
  // random words, which neither FIFO may take.
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        accept;
  logic [4:0]  outstanding;
  logic [4:0]  outstanding_next;
  logic [PIPELINE_RANKS-1:0] stage_valid;
  logic [31:0] stage_pixel [PIPELINE_RANKS];

  assign accept           = in_valid & in_ready;
  assign outstanding_next = outstanding + {4'd0, accept} - {4'd0, frozen_departed};

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      in_ready    <= 1'b0;
      stage_valid <= '0;
    end else begin
      outstanding <= outstanding_next;
      in_ready    <= outstanding_next < 5'(FIFO_DEPTH);
      stage_valid <= {stage_valid[PIPELINE_RANKS-2:0], accept};
    end
  end

  always @(posedge clk) begin
    stage_pixel[0] <= $random(state);
    for (int rank = 1; rank < PIPELINE_RANKS; rank++) begin
      stage_pixel[rank] <= stage_pixel[rank-1];
    end
  end

  assign s10_valid                    = stage_valid[PIPELINE_RANKS-1];
  assign {s10_sof, s10_sol, s10_data} = stage_pixel[PIPELINE_RANKS-1];

  // SINK AND SOURCE PATTERNS
  // Each phase picks a sink pattern, a ready duty and a source density. The hold pattern keeps
  // out_ready low for hundreds of cycles with single-cycle releases while the source offers a
  // pixel in every cycle, so the FIFO sits at its full depth.
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;
  localparam int SINK_BURSTS = 3;
  localparam int SINK_HOLD = 4;

  integer sink_mode = SINK_READY;
  integer phase_left = 0;
  integer run_left = 0;
  integer duty = 100;
  integer density = 100;
  logic   run_ready = 1'b0;
  logic   hold_request = 1'b0;

  always @(posedge clk) begin
    if (phase_left == 0 || hold_request) begin
      sink_mode    = hold_request ? SINK_HOLD : draw(5);
      phase_left   = 200 + draw(4800);
      duty         = 5 + draw(91);
      density      = (sink_mode == SINK_HOLD) ? 100 : 5 + draw(96);
      run_left     = 0;
      hold_request = 1'b0;
    end
    phase_left = phase_left - 1;

    if (run_left == 0) begin
      run_ready = ~run_ready;
      case (sink_mode)
        SINK_STALLS: run_left = run_ready ? 1 + draw(40) : 50 + draw(350);
        SINK_HOLD:   run_left = run_ready ? 1 + draw(2) : 100 + draw(900);
        default:     run_left = 1 + draw(30);
      endcase
    end
    run_left = run_left - 1;

    case (sink_mode)
      SINK_READY:  out_ready <= 1'b1;
      SINK_RANDOM: out_ready <= draw(100) < duty;
      default:     out_ready <= run_ready;
    endcase
    in_valid <= draw(100) < density;
  end

  // COMPARISON
  // out_sof, out_sol and out_data are compared while out_valid is low too. The frozen FIFO resets
  // them and keeps the last pixel when it leaves, so they are never unknown and a difference
  // there is a change of the port.
  integer mismatches = 0;
  integer cycle = 0;

  task compare_outputs(input string moment);
    if ({frozen_valid, frozen_departed, frozen_sof, frozen_sol, frozen_data} !==
        {current_valid, current_departed, current_sof, current_sol, current_data}) begin
      mismatches = mismatches + 1;
      if (mismatches <= MISMATCH_LINES) begin
        $display("fifo_compare: MISMATCH cycle %0d %s: frozen valid %b departed %b sof %b sol %b data %h, current valid %b departed %b sof %b sol %b data %h",
                 cycle, moment, frozen_valid, frozen_departed, frozen_sof, frozen_sol, frozen_data,
                 current_valid, current_departed, current_sof, current_sol, current_data);
      end
    end
  endtask

  // REFERENCE QUEUE
  // Pixels leave in the order they came, and the occupancy counts the output register and the
  // storage. A pixel bypasses the storage when it arrives with the storage empty and the output
  // register free or emptied at the same edge.
  logic [31:0] expected [$];
  integer model_errors = 0;
  integer pixels = 0;
  integer full_cycles = 0;
  integer empty_cycles = 0;
  integer bypass_cycles = 0;
  integer full_run = 0;
  integer occupancy;
  integer resets = 0;
  integer full_resets = 0;

  task model_error(input string reason);
    model_errors = model_errors + 1;
    if (model_errors <= MISMATCH_LINES) begin
      $display("fifo_compare: MODEL cycle %0d: %s", cycle, reason);
    end
  endtask

  always @(negedge core_rst_n) begin
    expected.delete();
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    compare_outputs("at the falling edge");

    if (!core_rst_n) begin
      full_run = 0;
    end else begin
      occupancy = expected.size();
      full_run  = (occupancy == FIFO_DEPTH) ? full_run + 1 : 0;
      if (occupancy == FIFO_DEPTH) full_cycles = full_cycles + 1;
      if (occupancy == 0) empty_cycles = empty_cycles + 1;
      if (s10_valid && (occupancy == 0 || (occupancy == 1 && frozen_departed)))
        bypass_cycles = bypass_cycles + 1;

      if (frozen_valid !== (occupancy != 0))
        model_error($sformatf("out_valid %b with %0d pixels held", frozen_valid, occupancy));
      if (frozen_departed) begin
        if (occupancy == 0) begin
          model_error("a pixel left an empty FIFO");
        end else begin
          if ({frozen_sof, frozen_sol, frozen_data} !== expected[0])
            model_error($sformatf("pixel %h left, %h expected", {frozen_sof, frozen_sol, frozen_data},
                                  expected[0]));
          void'(expected.pop_front());
          pixels = pixels + 1;
        end
      end
      if (s10_valid) begin
        expected.push_back({s10_sof, s10_sol, s10_data});
        if (expected.size() > FIFO_DEPTH) model_error("the upstream pushed past the FIFO depth");
      end
    end

    if (cycle == cycles) begin
      $display("fifo_compare: END seed %0d cycles %0d pixels %0d full %0d empty %0d bypass %0d resets %0d full_resets %0d mismatches %0d model_errors %0d",
               seed, cycle, pixels, full_cycles, empty_cycles, bypass_cycles, resets, full_resets,
               mismatches, model_errors);
      $finish;
    end
  end

  // RESETS
  // core_rst_n is asserted between clock edges and released a quarter period after a falling
  // edge, at two random points of the run and once with the FIFO held full after three quarters.
  task core_reset;
    integer offset;
    integer hold;
    offset = 5 + draw(41) + (draw(2) ? 50 : 0);
    hold   = 1 + draw(5);
    @(posedge clk);
    #(CLOCK_PERIOD * offset / 100.0);
    core_rst_n = 1'b0;
    #(CLOCK_PERIOD / 100.0);
    compare_outputs("after the reset assertion");
    repeat (hold) @(negedge clk);
    #(CLOCK_PERIOD / 4);
    core_rst_n = 1'b1;
    resets = resets + 1;
  endtask

  initial begin
    integer first;
    integer second;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state  = seed;
    first  = cycles / 8 + draw(cycles / 4);
    second = cycles / 2 + draw(cycles / 4);

    repeat (3) @(negedge clk);
    #(CLOCK_PERIOD / 4);
    core_rst_n = 1'b1;

    wait (cycle >= first);
    core_reset;
    wait (cycle >= second);
    core_reset;

    wait (cycle >= cycles * 3 / 4);
    hold_request = 1'b1;
    wait (full_run >= 8);
    core_reset;
    full_resets = full_resets + 1;
  end

endmodule
