`timescale 1ns/1ps

module block_compare_tb;

  localparam int LATENCY = 12;
  localparam int BUILD_CYCLES = 4096;
  localparam int RESET_PERIODS = 4;
  localparam int SOF_GAP = 16;
  localparam int SLOTS = 4;
  localparam int MISMATCH_LINES = 10;
  localparam int STIM_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 20;
  localparam longint CASE_CYCLE_LIMIT = 3000000;

  localparam logic [3:0] OP_PIXEL = 4'h1;
  localparam logic [3:0] OP_IDLE = 4'h2;
  localparam logic [3:0] OP_WRITE = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;
  localparam logic [3:0] OP_AMBIENT = 4'h5;
  localparam logic [3:0] OP_TEMP = 4'h6;
  localparam logic [3:0] OP_WAIT_READY = 4'h7;
  localparam logic [3:0] OP_READ_MASKED = 4'h8;
  localparam logic [3:0] OP_END = 4'hF;

  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;

  // RUN SETTINGS
  string  stim_path = "";
  string  expect_path = "";
  int     seed = 1;
  longint cycles = 200000;
  bit     backpressure = 1'b0;
  bit     check_case = 1'b0;

  // CLOCKS
  real  clk_period = 7.1428;
  real  reg_period = 40.0;
  real  reg_phase = 13.37;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial
    forever #(clk_period / 2.0) clk = ~clk;

  initial begin
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // SHARED INPUTS
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_sol = 1'b0;
  logic [35:0] in_data = '0;
  logic        out_ready = 1'b1;
  logic        sensor_ambient_valid = 1'b0;
  logic [11:0] sensor_ambient = '0;
  logic        sensor_temp_valid = 1'b0;
  logic [11:0] sensor_temp = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  // BOTH COPIES
  logic        frozen_in_ready;
  logic        frozen_out_valid;
  logic        frozen_out_sof;
  logic        frozen_out_sol;
  logic [29:0] frozen_out_data;
  logic        frozen_reg_ack;
  logic [31:0] frozen_reg_rdata;
  logic [8:0]  frozen_scan_out;

  logic        current_in_ready;
  logic        current_out_valid;
  logic        current_out_sof;
  logic        current_out_sol;
  logic [29:0] current_out_data;
  logic        current_reg_ack;
  logic [31:0] current_reg_rdata;
  logic [8:0]  current_scan_out;

  frozen_renderer u_frozen (
      .clk                  (clk),
      .rst_n                (rst_n),
      .reg_clk              (reg_clk),
      .reg_rst_n            (reg_rst_n),
      .in_valid             (in_valid),
      .in_sof               (in_sof),
      .in_sol               (in_sol),
      .in_data              (in_data),
      .in_ready             (frozen_in_ready),
      .out_valid            (frozen_out_valid),
      .out_sof              (frozen_out_sof),
      .out_sol              (frozen_out_sol),
      .out_data             (frozen_out_data),
      .out_ready            (out_ready),
      .sensor_ambient_valid (sensor_ambient_valid),
      .sensor_ambient       (sensor_ambient),
      .sensor_temp_valid    (sensor_temp_valid),
      .sensor_temp          (sensor_temp),
      .reg_req              (reg_req),
      .reg_write            (reg_write),
      .reg_addr             (reg_addr),
      .reg_wdata            (reg_wdata),
      .reg_ack              (frozen_reg_ack),
      .reg_rdata            (frozen_reg_rdata),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .scan_in              (scan_in),
      .scan_out             (frozen_scan_out)
  );

  renderer u_current (
      .clk                  (clk),
      .rst_n                (rst_n),
      .reg_clk              (reg_clk),
      .reg_rst_n            (reg_rst_n),
      .in_valid             (in_valid),
      .in_sof               (in_sof),
      .in_sol               (in_sol),
      .in_data              (in_data),
      .in_ready             (current_in_ready),
      .out_valid            (current_out_valid),
      .out_sof              (current_out_sof),
      .out_sol              (current_out_sol),
      .out_data             (current_out_data),
      .out_ready            (out_ready),
      .sensor_ambient_valid (sensor_ambient_valid),
      .sensor_ambient       (sensor_ambient),
      .sensor_temp_valid    (sensor_temp_valid),
      .sensor_temp          (sensor_temp),
      .reg_req              (reg_req),
      .reg_write            (reg_write),
      .reg_addr             (reg_addr),
      .reg_wdata            (reg_wdata),
      .reg_ack              (current_reg_ack),
      .reg_rdata            (current_reg_rdata),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .scan_in              (scan_in),
      .scan_out             (current_scan_out)
  );

  // RANDOM STREAMS
  // One xorshift stream for each source, so that a change in one source's draws leaves the others'
  // sequences alone.
  localparam int STREAM_PIXELS = 0;
  localparam int STREAM_PORT = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_SENSORS = 3;
  localparam int STREAM_RESETS = 4;
  localparam int STREAM_FILL = 5;

  bit [31:0] prng [0:5];

  function automatic bit [31:0] draw(input int stream);
    bit [31:0] x;
    x = prng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    prng[stream] = x;
    return x;
  endfunction

  function automatic int pick(input int stream, input int limit);
    return int'(draw(stream) % 32'(limit));
  endfunction

  function automatic int between(input int stream, input int low, input int high);
    return low + pick(stream, high - low + 1);
  endfunction

  // COMPARISON
  // Every output port is compared at every falling clk edge, except out_data while out_valid is low
  // in both copies, which the interface does not specify. reg_rdata is compared in every cycle, not
  // only with reg_ack high, because both copies hold it in a flop that loads only when an access
  // ends. Its differences with reg_ack low are also counted apart.
  longint cycle = 0;
  longint mismatches = 0;
  longint rdata_idle_differences = 0;

  always @(negedge clk) begin
    bit data_compared;
    data_compared = frozen_out_valid || current_out_valid;
    if (frozen_reg_rdata !== current_reg_rdata && !frozen_reg_ack && !current_reg_ack)
      rdata_idle_differences++;
    if ({frozen_in_ready, frozen_out_valid, frozen_out_sof, frozen_out_sol, frozen_reg_ack, frozen_reg_rdata,
         frozen_scan_out} !==
        {current_in_ready, current_out_valid, current_out_sof, current_out_sol, current_reg_ack, current_reg_rdata,
         current_scan_out} ||
        (data_compared && frozen_out_data !== current_out_data)) begin
      mismatches++;
      if (mismatches <= MISMATCH_LINES)
        $display("block_compare: MISMATCH cycle %0d: frozen in_ready %b out_valid %b sof %b sol %b data %h ack %b rdata %h scan %h, current in_ready %b out_valid %b sof %b sol %b data %h ack %b rdata %h scan %h",
                 cycle, frozen_in_ready, frozen_out_valid, frozen_out_sof, frozen_out_sol, frozen_out_data,
                 frozen_reg_ack, frozen_reg_rdata, frozen_scan_out, current_in_ready, current_out_valid,
                 current_out_sof, current_out_sol, current_out_data, current_reg_ack, current_reg_rdata,
                 current_scan_out);
    end
  end

  // PORT TRAFFIC AND REACHED EVENTS
  // The frozen copy's in_ready and reg_ack pace the sources. The events below are read inside the
  // frozen copy, whose names never change, to show what the traffic reached.
  longint accepted = 0;
  longint departed = 0;
  longint held_cycles = 0;
  longint credit_drops = 0;
  longint bank_swaps = 0;
  longint late_swaps = 0;
  longint cancels = 0;
  longint frame_ends = 0;
  longint capped_frames = 0;
  longint sensor_samples = 0;
  logic   last_in_ready = 1'b0;
  logic   last_active_bank = 1'b0;
  logic   last_capped = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (in_valid && frozen_in_ready)
      accepted++;
    if (frozen_out_valid && out_ready)
      departed++;
    if (frozen_out_valid && !out_ready)
      held_cycles++;
    if (rst_n && last_in_ready && !frozen_in_ready)
      credit_drops++;
    if (rst_n && u_frozen.regen_status[1] != last_active_bank)
      bank_swaps++;
    if (u_frozen.regen_status[4] && !last_capped)
      capped_frames++;
    if (u_frozen.late_swap_event)
      late_swaps++;
    if (u_frozen.cancel_event)
      cancels++;
    if (u_frozen.frame_end)
      frame_ends++;
    if (rst_n && (sensor_ambient_valid || sensor_temp_valid))
      sensor_samples++;
    last_in_ready    = frozen_in_ready;
    last_active_bank = u_frozen.regen_status[1];
    last_capped      = u_frozen.regen_status[4];
  end

  // CASE FILE AGREEMENT
  // With out_ready high, and for the workload under backpressure too, the frozen copy must give
  // the case's expected pixels and read words, which shows that the replay is the bench's.
  logic [63:0] stim_mem [0:STIM_WORDS-1];
  logic [32:0] expect_mem [0:EXPECT_WORDS-1];
  int     stim_count = 0;
  int     expect_count = 0;
  longint case_pixels = 0;
  longint case_reads = 0;
  longint case_departures = 0;

  task automatic case_departure(input string reason);
    case_departures++;
    if (case_departures <= MISMATCH_LINES)
      $display("block_compare: CASE cycle %0d: %s", cycle, reason);
  endtask

  always @(posedge clk) begin
    logic [31:0] word;
    word = {frozen_out_sof, frozen_out_sol, frozen_out_data};
    if (check_case && stim_count != 0 && frozen_out_valid && out_ready) begin
      if (case_pixels >= expect_count)
        case_departure($sformatf("output pixel %0d (%08h) beyond the %0d expected", case_pixels, word, expect_count));
      else if (word !== expect_mem[case_pixels][31:0])
        case_departure($sformatf("output pixel %0d: %08h, the case expects %08h", case_pixels, word,
                                 expect_mem[case_pixels][31:0]));
      case_pixels++;
    end
  end

  // REGISTER PORT
  // Four-phase accesses from a falling reg_clk edge, as in the bench, with random words on the port
  // while no request is raised.
  longint writes = 0;
  longint reads = 0;
  longint stalled_accesses = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int edges;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : draw(STREAM_FILL);
    reg_req = 1'b1;
    edges = 0;
    forever begin
      @(posedge reg_clk);
      if (frozen_reg_ack)
        break;
      edges++;
      if (edges == 20000) begin
        stalled_accesses++;
        $display("block_compare: STALL cycle %0d: access to %03h not acknowledged", cycle, address);
      end
    end
    rdata = frozen_reg_rdata;
    if (write)
      writes++;
    else
      reads++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = draw(STREAM_FILL) & 1;
    reg_addr = draw(STREAM_FILL);
    reg_wdata = draw(STREAM_FILL);
    forever begin
      @(posedge reg_clk);
      if (!frozen_reg_ack)
        break;
    end
  endtask

  // CASE REPLAY
  // The case's words are replayed as the bench's replay task does: inputs change at falling clk
  // edges, a pixel is held until an edge with in_ready and rst_n high takes it, and a register
  // access is made with in_valid low and followed by a falling clk edge.
  task automatic drive_pixel(input logic sof, input logic sol, input logic [35:0] data);
    in_valid = 1'b1;
    in_sof = sof;
    in_sol = sol;
    in_data = data;
    forever begin
      @(posedge clk);
      if (frozen_in_ready && rst_n)
        break;
    end
    @(negedge clk);
  endtask

  task automatic idle_cycles(input int count);
    in_valid = 1'b0;
    repeat (count)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic sensor_sample(input bit temperature, input logic [11:0] sample);
    in_valid = 1'b0;
    if (temperature) begin
      sensor_temp_valid = 1'b1;
      sensor_temp = sample;
    end else begin
      sensor_ambient_valid = 1'b1;
      sensor_ambient = sample;
    end
    @(negedge clk);
    sensor_temp_valid = 1'b0;
    sensor_ambient_valid = 1'b0;
  endtask

  task automatic wait_ready();
    in_valid = 1'b0;
    while (!frozen_in_ready)
      @(negedge clk);
  endtask

  task automatic replay_access(input int position, input logic [63:0] word, input bit masked);
    logic [31:0] rdata;
    logic [31:0] mask;
    in_valid = 1'b0;
    mask = masked ? stim_mem[position + 1][31:0] : 32'hFFFF_FFFF;
    reg_access(word[63:60] == OP_WRITE, word[43:32], word[31:0], rdata);
    if (word[63:60] != OP_WRITE && check_case) begin
      case_reads++;
      if ((rdata & mask) !== (word[31:0] & mask))
        case_departure($sformatf("case word %0d: read of %03h gave %08h, the case expects %08h (mask %08h)",
                                 position, word[43:32], rdata, word[31:0], mask));
    end
    @(negedge clk);
  endtask

  task automatic load_case();
    for (int i = 0; i < STIM_WORDS; i++)
      stim_mem[i] = 64'h0;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_mem[i] = {1'b1, 32'h0};
    $readmemh(stim_path, stim_mem);
    if (expect_path != "")
      $readmemh(expect_path, expect_mem);
    stim_count = 0;
    while (stim_count < STIM_WORDS && stim_mem[stim_count][63:60] != OP_END)
      stim_count += (stim_mem[stim_count][63:60] == OP_READ_MASKED) ? 2 : 1;
    expect_count = 0;
    while (expect_count < EXPECT_WORDS && !expect_mem[expect_count][32])
      expect_count++;
  endtask

  task automatic replay();
    int i;
    logic [63:0] word;
    i = 0;
    forever begin
      word = stim_mem[i];
      case (word[63:60])
        OP_PIXEL: drive_pixel(word[37], word[36], word[35:0]);
        OP_IDLE: idle_cycles(int'(word[31:0]));
        OP_WRITE, OP_READ: replay_access(i, word, 1'b0);
        OP_READ_MASKED: begin
          replay_access(i, word, 1'b1);
          i++;
        end
        OP_AMBIENT: sensor_sample(1'b0, word[11:0]);
        OP_TEMP: sensor_sample(1'b1, word[11:0]);
        OP_WAIT_READY: wait_ready();
        OP_END: break;
        default: begin
          $display("block_compare: case word %0d has the unknown opcode %h", i, word[63:60]);
          $finish;
        end
      endcase
      i++;
    end
    in_valid = 1'b0;
  endtask

  // RESETS
  // A reset edge is kept 0.1 ns clear of every rising clock edge, and each reset is held for at
  // least the specified four reg_clk periods.
  real last_clk_rise = 0.0;
  real last_reg_rise = 0.0;
  int  core_resets = 0;
  int  port_resets = 0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge reg_clk)
    last_reg_rise = $realtime;

  task automatic clear_of_edges();
    repeat (6) begin
      real t;
      t = $realtime;
      if (t - last_clk_rise < 0.1 || last_clk_rise + clk_period - t < 0.1 ||
          t - last_reg_rise < 0.1 || last_reg_rise + reg_period - t < 0.1)
        #(0.3);
    end
  endtask

  task automatic pulse(input bit core, input bit port, input real length);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
    end
    if (port) begin
      reg_rst_n = 1'b0;
      port_resets++;
    end
    #(length);
    clear_of_edges();
    if (core)
      rst_n = 1'b1;
    if (port)
      reg_rst_n = 1'b1;
  endtask

  // Both resets are first released while the clocks run, as in the bench, so that every
  // synchronizer output sees a falling edge.
  task automatic power_on_reset();
    #(6 * reg_period);
    clear_of_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(8 * reg_period);
    clear_of_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    @(negedge clk);
  endtask

  // Patterns: 0 core, 1 port, 2 both, 3 core then port, 4 port then core.
  task automatic random_reset(input int pattern);
    real length;
    real stagger;
    length = RESET_PERIODS * reg_period + real'(pick(STREAM_RESETS, 200));
    stagger = reg_period * (0.3 + 3.4 * real'(pick(STREAM_RESETS, 1000)) / 1000.0);
    case (pattern)
      0: pulse(1'b1, 1'b0, length);
      1: pulse(1'b0, 1'b1, length);
      2: pulse(1'b1, 1'b1, length);
      3:
        fork
          pulse(1'b1, 1'b0, length);
          begin
            #(stagger);
            pulse(1'b0, 1'b1, length);
          end
        join
      default:
        fork
          pulse(1'b0, 1'b1, length);
          begin
            #(stagger);
            pulse(1'b1, 1'b0, length);
          end
        join
    endcase
  endtask

  // OUTPUT SINK
  // The case passes take out_ready high, or the bench's pattern of 10, 50 and 90% duty changing
  // every 200 cycles. Random traffic adds stalls and long holds that fill the FIFO.
  bit random_sink = 1'b0;
  int ready_duty = 50;
  int sink_mode = 0;
  int phase_left = 0;
  int run_left = 0;
  bit run_ready = 1'b0;

  always @(negedge clk) begin
    if (random_sink) begin
      if (phase_left == 0) begin
        sink_mode = pick(STREAM_SINK, 5);
        phase_left = between(STREAM_SINK, 200, 5000);
        ready_duty = between(STREAM_SINK, 5, 95);
        run_left = 0;
      end
      phase_left--;
      if (run_left == 0) begin
        run_ready = ~run_ready;
        case (sink_mode)
          2: run_left = run_ready ? between(STREAM_SINK, 1, 40) : between(STREAM_SINK, 50, 400);
          3: run_left = between(STREAM_SINK, 1, 30);
          4: run_left = run_ready ? between(STREAM_SINK, 1, 2) : between(STREAM_SINK, 100, 1000);
          default: run_left = 1;
        endcase
      end
      run_left--;
      case (sink_mode)
        0: out_ready = 1'b1;
        1: out_ready = pick(STREAM_SINK, 100) < ready_duty;
        default: out_ready = run_ready;
      endcase
    end else if (backpressure) begin
      if (cycle % 200 == 0)
        ready_duty = (pick(STREAM_SINK, 3) == 0) ? 10 : ((pick(STREAM_SINK, 2) == 0) ? 50 : 90);
      out_ready = pick(STREAM_SINK, 100) < ready_duty;
    end else
      out_ready = 1'b1;
  end

  // RANDOM PIXEL SOURCE
  // Frames of 1 to 96 pixels a line (now and then up to 300) and 1 to 24 lines, with gaps inside
  // lines, line blanking and vertical blanking from 16 cycles to past the 4,096 of a rebuild.
  // A pixel stays offered until it is taken. Markers are dropped and lines cut now and then.
  longint frames = 0;
  longint long_blanks = 0;
  longint short_blanks = 0;

  function automatic logic [11:0] channel_value();
    int node;
    node = pick(STREAM_PIXELS, 9);
    case (pick(STREAM_PIXELS, 8))
      0: return 12'(node * 512);
      1: return (node == 0) ? 12'd0 : 12'(node * 512 - 1);
      2: return (node == 8) ? 12'd4095 : 12'(node * 512 + 1);
      3: return 12'd4095;
      default: return 12'(draw(STREAM_PIXELS));
    endcase
  endfunction

  task automatic random_gap(input int length);
    in_valid = 1'b0;
    repeat (length)
      @(negedge clk);
  endtask

  task automatic random_frames();
    int width;
    int height;
    int gap_rate;
    int line_width;
    int blank;
    forever begin
      width = (pick(STREAM_PIXELS, 10) == 0) ? between(STREAM_PIXELS, 96, 300) : between(STREAM_PIXELS, 1, 96);
      height = between(STREAM_PIXELS, 1, 24);
      gap_rate = (pick(STREAM_PIXELS, 3) == 0) ? 0 : between(STREAM_PIXELS, 1, 50);
      for (int y = 0; y < height; y++) begin
        line_width = (pick(STREAM_PIXELS, 20) == 0) ? between(STREAM_PIXELS, 1, width + 8) : width;
        for (int x = 0; x < line_width; x++) begin
          if (gap_rate != 0 && pick(STREAM_PIXELS, 100) < gap_rate)
            random_gap(between(STREAM_PIXELS, 1, 8));
          drive_pixel(x == 0 && y == 0 && pick(STREAM_PIXELS, 30) != 0, x == 0 && pick(STREAM_PIXELS, 50) != 0,
                      {channel_value(), channel_value(), channel_value()});
        end
        case (pick(STREAM_PIXELS, 20))
          0: random_gap(between(STREAM_PIXELS, 100, 1500));
          1, 2, 3, 4, 5, 6, 7, 8: random_gap(between(STREAM_PIXELS, 1, 64));
          default: ;
        endcase
      end
      case (pick(STREAM_PIXELS, 10))
        0, 1: blank = between(STREAM_PIXELS, SOF_GAP, 200);
        2, 3, 4: blank = between(STREAM_PIXELS, 200, 1200);
        5, 6: blank = between(STREAM_PIXELS, 1200, BUILD_CYCLES - 1);
        default: blank = between(STREAM_PIXELS, BUILD_CYCLES, BUILD_CYCLES + 2000);
      endcase
      if (blank >= BUILD_CYCLES)
        long_blanks++;
      else if (blank < 200)
        short_blanks++;
      random_gap(blank);
      frames++;
    end
  endtask

  // RANDOM SENSOR SAMPLES
  task automatic random_sensors();
    forever begin
      @(negedge clk);
      sensor_ambient_valid = pick(STREAM_SENSORS, 150) == 0;
      sensor_ambient = 12'(draw(STREAM_SENSORS));
      sensor_temp_valid = pick(STREAM_SENSORS, 170) == 0;
      sensor_temp = 12'(draw(STREAM_SENSORS));
    end
  endtask

  // RANDOM REGISTER TRAFFIC
  // Configuration writes keep sprite positions and power limits in the range of the small frames,
  // so that slots hit and limits cap. APPLY follows most bursts of writes.
  longint applies = 0;

  function automatic logic [11:0] slot_address(input int field);
    return 12'h080 + 12'(8 * pick(STREAM_PORT, SLOTS) + field);
  endfunction

  task automatic random_configuration_write();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    int index;
    index = pick(STREAM_PORT, 9);
    case (pick(STREAM_PORT, 16))
      0: begin
        address = 12'h010 + 12'(index);
        value = (index % 4 == 0) ? 32'(between(STREAM_PORT, 12'h600, 12'hA00))
                                 : 32'(16'(between(STREAM_PORT, -512, 512)));
        if (pick(STREAM_PORT, 8) == 0)
          value = draw(STREAM_PORT);
      end
      1: begin
        address = 12'h020 + 12'(16 * pick(STREAM_PORT, 3) + index);
        value = 32'(between(STREAM_PORT, index * 100, index * 128 + 200));
      end
      2: begin
        address = 12'h050 + 12'(16 * pick(STREAM_PORT, 3) + index);
        value = draw(STREAM_PORT);
      end
      3: begin
        address = 12'h008 + 12'(pick(STREAM_PORT, 2));
        value = (pick(STREAM_PORT, 3) == 0) ? 32'hFFFF_FFFF : 32'(pick(STREAM_PORT, 1 << 12));
      end
      4: begin
        address = 12'h003 + 12'(pick(STREAM_PORT, 2) * 7);
        value = draw(STREAM_PORT);
      end
      5: begin
        address = 12'h00B + 12'(pick(STREAM_PORT, 3));
        value = draw(STREAM_PORT);
      end
      6: begin
        address = 12'h00E;
        value = 32'(between(STREAM_PORT, 16, 3000));
      end
      7, 8: begin
        address = slot_address(0);
        value = draw(STREAM_PORT);
      end
      9, 10: begin
        address = slot_address(1);
        value = {5'd0, 11'(pick(STREAM_PORT, 64)), 5'd0, 11'(pick(STREAM_PORT, 300))};
      end
      11: begin
        address = slot_address(2);
        value = {9'd0, 7'(pick(STREAM_PORT, 128)), 9'd0, 7'(pick(STREAM_PORT, 128))};
      end
      12: begin
        address = slot_address(3 + pick(STREAM_PORT, 5));
        value = draw(STREAM_PORT);
      end
      13, 14: begin
        address = (pick(STREAM_PORT, 2) ? 12'h200 : 12'h100) + 12'(pick(STREAM_PORT, 256));
        value = draw(STREAM_PORT);
      end
      default: begin
        address = ADDR_STATUS;
        value = draw(STREAM_PORT);
      end
    endcase
    reg_access(1'b1, address, value, rdata);
  endtask

  task automatic random_port();
    logic [31:0] rdata;
    forever begin
      repeat ((pick(STREAM_PORT, 10) == 0) ? between(STREAM_PORT, 100, 2000) : pick(STREAM_PORT, 20))
        @(negedge reg_clk);
      case (pick(STREAM_PORT, 10))
        0, 1, 2, 4, 5: reg_access(1'b0, (pick(STREAM_PORT, 4) == 0) ? 12'(draw(STREAM_PORT)) : 12'(pick(STREAM_PORT, 12'h0A8)),
                            32'h0, rdata);
        3: begin
          reg_access(1'b1, ADDR_CTRL, (pick(STREAM_PORT, 4) == 0) ? 32'h0 : 32'h1, rdata);
          applies++;
        end
        default:
          repeat (between(STREAM_PORT, 1, 6))
            random_configuration_write();
      endcase
    end
  endtask

  // RUN
  task automatic finish_run();
    $display("block_compare: END cycles %0d accepted %0d pixels %0d mismatches %0d rdata_idle %0d held %0d credit_drops %0d frames %0d frame_ends %0d swaps %0d late_swaps %0d cancels %0d capped %0d long_blanks %0d short_blanks %0d samples %0d writes %0d reads %0d applies %0d core_resets %0d port_resets %0d stalls %0d case_pixels %0d case_expected %0d case_reads %0d case_departures %0d",
             cycle, accepted, departed, mismatches, rdata_idle_differences, held_cycles, credit_drops, frames,
             frame_ends, bank_swaps, late_swaps, cancels, capped_frames, long_blanks, short_blanks,
             sensor_samples, writes, reads, applies, core_resets, port_resets, stalled_accesses, case_pixels,
             check_case ? expect_count : 0, case_reads, case_departures);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("stim=%s", stim_path));
    void'($value$plusargs("expect=%s", expect_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("check_case=%d", check_case));
    prng = '{32'h1234_5678, 32'h9E37_79B9, 32'h0BAD_F00D, 32'h2545_F491, 32'h7F4A_7C15, 32'h5851_F42D};
    foreach (prng[i])
      prng[i] = prng[i] ^ (32'(seed) * 32'h0100_0193);

    if (stim_path != "") begin
      load_case();
      if (stim_count >= STIM_WORDS) begin
        $display("block_compare: %s has no END word", stim_path);
        $finish;
      end
      power_on_reset();
      replay();
      while (accepted != departed && cycle < CASE_CYCLE_LIMIT)
        @(posedge clk);
      repeat (4 * LATENCY)
        @(posedge clk);
      finish_run();
    end else begin
      random_sink = 1'b1;
      power_on_reset();
      // Three resets: one with the core reset first, one with the port reset first, then any pattern.
      fork
        random_frames();
        random_sensors();
        random_port();
        begin
          longint first;
          longint second;
          longint third;
          first = cycles / 8 + longint'(pick(STREAM_RESETS, int'(cycles / 4)));
          second = cycles / 2 + longint'(pick(STREAM_RESETS, int'(cycles / 8)));
          third = cycles * 3 / 4 + longint'(pick(STREAM_RESETS, int'(cycles / 8)));
          wait (cycle >= first);
          random_reset((pick(STREAM_RESETS, 2) == 0) ? 0 : 3);
          wait (cycle >= second);
          random_reset((pick(STREAM_RESETS, 2) == 0) ? 1 : 4);
          wait (cycle >= third);
          random_reset(pick(STREAM_RESETS, 5));
        end
      join_none
      wait (cycle >= cycles);
      @(negedge clk);
      finish_run();
    end
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle > CASE_CYCLE_LIMIT + cycles) begin
      $display("block_compare: WATCHDOG cycle %0d", cycle);
      $finish;
    end

endmodule
