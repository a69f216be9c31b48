// Lattice bank sequencing: frame end, gain computation, rebuild of the shadow bank and swap.
module renderer_regenerator (
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic         sof_accepted,
    input  logic         frame_end,
    input  logic         late_pixel,
    input  logic         frame_had_end,
    input  logic         blanking_long,
    input  logic [39:0]  estimate_running,
    input  logic [39:0]  estimate_previous,

    input  logic [143:0] matrix,
    input  logic [269:0] tone_knots,

    output logic         gain_start,
    output logic [39:0]  gain_estimate,
    input  logic         gain_done,
    input  logic [12:0]  gain_next,
    input  logic         gain_capped,
    output logic [12:0]  gain_used,
    output logic [12:0]  gain_rendered,
    output logic [39:0]  estimate_used,

    output logic         active_bank,
    output logic         build_done,

    output logic         lattice_write_valid,
    output logic [2:0]   lattice_write_class,
    output logic [7:0]   lattice_write_addr,
    output logic [29:0]  lattice_write_data,
    input  logic         lattice_write_ready,

    output logic [6:0]   regen_status,
    output logic         late_swap_event,
    output logic         cancel_event
);

  // BANK STATE
  typedef enum logic [2:0] {
    REGEN_INIT,
    REGEN_IDLE,
    REGEN_WAIT,
    REGEN_GAIN,
    REGEN_BUILD,
    REGEN_READY
  } regen_state_t;

  regen_state_t state;
  regen_state_t state_next;
  logic [3:0]   wait_count;
  logic [3:0]   wait_count_next;
  logic         wait_previous;
  logic         wait_previous_next;
  logic         cancelable;
  logic         cancelable_next;
  logic         cancelled;
  logic         cancelled_next;
  logic         active_bank_next;
  logic [12:0]  gain_used_next;
  logic [12:0]  gain_previous;
  logic [12:0]  gain_previous_next;
  logic [12:0]  gain_built;
  logic [12:0]  gain_built_next;
  logic         capped;
  logic         capped_next;
  logic         build_done_next;
  logic         gain_start_next;
  logic         late_swap_next;
  logic         cancel_next;
  logic         restart;
  logic         estimate_load;
  logic         estimate_used_load;
  logic         snapshot;
  logic         node_start;
  logic         node_flush;
  logic         node_finished;

  // Events are applied in their order in a frame: chain progress, late pixel, frame end, start of
  // frame. Each step sees the outcome of the steps before it in the same cycle, so a pixel that is
  // both late and a frame end cancels the earlier chain and starts its own.
  always_comb begin
    state_next         = state;
    wait_count_next    = wait_count;
    wait_previous_next = wait_previous;
    cancelable_next    = cancelable;
    cancelled_next     = cancelled;
    active_bank_next   = active_bank;
    gain_used_next     = gain_used;
    gain_previous_next = gain_previous;
    gain_built_next    = gain_built;
    capped_next        = capped;
    build_done_next    = build_done;
    gain_start_next    = 1'b0;
    late_swap_next     = 1'b0;
    cancel_next        = 1'b0;
    restart            = 1'b0;
    estimate_load      = 1'b0;
    estimate_used_load = 1'b0;
    snapshot           = 1'b0;
    node_start         = 1'b0;
    node_flush         = 1'b0;

    // Chain progress
    case (state)
      REGEN_INIT: begin
        snapshot   = 1'b1;
        node_start = 1'b1;
        state_next = REGEN_BUILD;
      end
      REGEN_WAIT: begin
        wait_count_next = wait_count + 4'd1;
        if (wait_count == 4'd15) begin
          gain_start_next = 1'b1;
          estimate_load   = 1'b1;
          state_next      = REGEN_GAIN;
        end
      end
      REGEN_GAIN: begin
        // The matrix and curves are copied at the edge where the gain filter takes its limit,
        // floor and step, so one shadow copy at a start of frame reaches all of them or none.
        snapshot = gain_start;
        // A done in the cycle of a new start belongs to an abandoned computation.
        if (gain_done & ~gain_start) begin
          gain_built_next    = gain_next;
          capped_next        = gain_capped;
          estimate_used_load = 1'b1;
          node_start         = 1'b1;
          state_next         = REGEN_BUILD;
        end
      end
      REGEN_BUILD: begin
        if (node_finished) begin
          state_next      = build_done ? REGEN_READY : REGEN_IDLE;
          build_done_next = 1'b1;
        end
      end
      default: ;
    endcase

    // Late pixel: cancel the chain of this frame's end
    if (late_pixel & build_done & cancelable_next & (state_next != REGEN_IDLE)) begin
      node_flush         = 1'b1;
      node_start         = 1'b0;
      gain_start_next    = 1'b0;
      estimate_used_load = 1'b0;
      state_next         = REGEN_IDLE;
      cancelable_next    = 1'b0;
      cancelled_next     = 1'b1;
      cancel_next        = 1'b1;
    end

    // Frame end: start a chain, or replace a running or waiting one after long blanking
    if (frame_end & build_done) begin
      if ((state_next == REGEN_IDLE) | blanking_long) begin
        node_flush         = 1'b1;
        node_start         = 1'b0;
        gain_start_next    = 1'b0;
        estimate_used_load = 1'b0;
        state_next         = REGEN_WAIT;
        wait_count_next    = '0;
        wait_previous_next = 1'b0;
        cancelable_next    = 1'b1;
      end
      cancelled_next = 1'b0;
    end

    // Start of frame: swap a ready bank, note a late one, restart a frame without a rebuild
    if (sof_accepted & build_done) begin
      restart            = ~frame_had_end | cancelled_next;
      gain_previous_next = gain_used;
      case (state_next)
        REGEN_READY: begin
          active_bank_next = ~active_bank;
          gain_used_next   = gain_built;
          state_next       = REGEN_IDLE;
        end
        REGEN_WAIT: begin
          late_swap_next = 1'b1;
          // The running sum restarts with this pixel, so the wait restarts on the finished total.
          if (!wait_previous_next) begin
            gain_start_next    = 1'b0;
            wait_count_next    = '0;
            wait_previous_next = 1'b1;
            state_next         = REGEN_WAIT;
          end
        end
        REGEN_GAIN, REGEN_BUILD: begin
          late_swap_next = 1'b1;
        end
        default: ;
      endcase
      if (restart & (state_next == REGEN_IDLE)) begin
        state_next         = REGEN_WAIT;
        wait_count_next    = '0;
        wait_previous_next = 1'b1;
      end
      cancelable_next = 1'b0;
      cancelled_next  = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state           <= REGEN_INIT;
      wait_count      <= '0;
      wait_previous   <= 1'b0;
      cancelable      <= 1'b0;
      cancelled       <= 1'b0;
      active_bank     <= 1'b0;
      gain_used       <= 13'd4096;
      gain_previous   <= 13'd4096;
      gain_built      <= 13'd4096;
      capped          <= 1'b0;
      build_done      <= 1'b0;
      gain_start      <= 1'b0;
      late_swap_event <= 1'b0;
      cancel_event    <= 1'b0;
    end else begin
      state           <= state_next;
      wait_count      <= wait_count_next;
      wait_previous   <= wait_previous_next;
      cancelable      <= cancelable_next;
      cancelled       <= cancelled_next;
      active_bank     <= active_bank_next;
      gain_used       <= gain_used_next;
      gain_previous   <= gain_previous_next;
      gain_built      <= gain_built_next;
      capped          <= capped_next;
      build_done      <= build_done_next;
      gain_start      <= gain_start_next;
      late_swap_event <= late_swap_next;
      cancel_event    <= cancel_next;
    end
  end

  // ESTIMATE REGISTERS
  // The gain filter's g is the gain of the lattice that rendered the estimated frame, taken with
  // the estimate: after a start of frame, the gain in use before that start's swap.
  logic estimate_clk;
  logic estimate_used_clk;

  renderer_clock_gate u_estimate_gate (
      .clk     (clk),
      .enable  (estimate_load),
      .scan_en (scan_en),
      .gclk    (estimate_clk)
  );

  renderer_clock_gate u_estimate_used_gate (
      .clk     (clk),
      .enable  (estimate_used_load),
      .scan_en (scan_en),
      .gclk    (estimate_used_clk)
  );

  always_ff @(posedge estimate_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gain_estimate <= '0;
      gain_rendered <= 13'd4096;
    end else begin
      gain_estimate <= wait_previous ? estimate_previous : estimate_running;
      gain_rendered <= wait_previous ? gain_previous : gain_used;
    end
  end

  always_ff @(posedge estimate_used_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      estimate_used <= '0;
    end else begin
      estimate_used <= gain_estimate;
    end
  end

  // NODE PIPELINE
  // Bank 0 is built after reset while no pixel flows, every later build goes to the shadow bank.
  logic build_bank;

  assign build_bank = build_done & ~active_bank;

  renderer_node_datapath u_node_datapath (
      .clk                 (clk),
      .core_rst_n          (core_rst_n),
      .scan_en             (scan_en),
      .snapshot            (snapshot),
      .matrix              (matrix),
      .tone_knots          (tone_knots),
      .gain                (gain_built),
      .bank                (build_bank),
      .start               (node_start),
      .flush               (node_flush),
      .finished            (node_finished),
      .lattice_write_valid (lattice_write_valid),
      .lattice_write_class (lattice_write_class),
      .lattice_write_addr  (lattice_write_addr),
      .lattice_write_data  (lattice_write_data),
      .lattice_write_ready (lattice_write_ready)
  );

  // STATUS
  logic busy;
  logic ready;

  assign busy         = (state == REGEN_INIT) | (state == REGEN_WAIT) | (state == REGEN_GAIN) | (state == REGEN_BUILD);
  assign ready        = (state == REGEN_READY);
  assign regen_status = {2'b00, capped, ready, busy, active_bank, 1'b0};

endmodule
