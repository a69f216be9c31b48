module renderer_tb;

  // LIMITS FROM THE SPECIFICATION
  localparam int LATENCY = 12;
  localparam int FIFO_DEPTH = 16;
  localparam int BUILD_CYCLES = 4096;
  localparam int REGISTER_ACK_BOUND = 8;
  localparam int GLYPH_ACK_BOUND = 10;
  localparam int RESET_PERIODS = 4;
  localparam int SOF_GAP = 16;
  localparam int MIN_SLOTS = 4;
  localparam logic [31:0] ID_VALUE = 32'h52454E44;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_GLYPH0 = 12'h100;
  localparam logic [11:0] ADDR_GLYPH1 = 12'h200;

  // VECTOR FILES
  localparam int STIM_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 20;
  localparam logic [3:0] OP_PIXEL = 4'h1;
  localparam logic [3:0] OP_IDLE = 4'h2;
  localparam logic [3:0] OP_WRITE = 4'h3;
  localparam logic [3:0] OP_READ = 4'h4;
  localparam logic [3:0] OP_AMBIENT = 4'h5;
  localparam logic [3:0] OP_TEMP = 4'h6;
  localparam logic [3:0] OP_WAIT_READY = 4'h7;
  localparam logic [3:0] OP_READ_MASKED = 4'h8;
  localparam logic [3:0] OP_END = 4'hF;

  // RESET PATTERNS
  localparam int RESET_CORE = 0;
  localparam int RESET_PORT = 1;
  localparam int RESET_BOTH = 2;
  localparam int RESET_CORE_FIRST = 3;
  localparam int RESET_PORT_FIRST = 4;

  // CLOCKS
  real clk_period = 7.1428;
  real reg_period = 40.0;
  real reg_phase = 13.37;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // DEVICE PORTS
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_sol = 1'b0;
  logic [35:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic [29:0] out_data;
  logic        out_ready = 1'b1;
  logic        sensor_ambient_valid = 1'b0;
  logic [11:0] sensor_ambient = '0;
  logic        sensor_temp_valid = 1'b0;
  logic [11:0] sensor_temp = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  renderer dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .in_valid             (in_valid),
    .in_sof               (in_sof),
    .in_sol               (in_sol),
    .in_data              (in_data),
    .in_ready             (in_ready),
    .out_valid            (out_valid),
    .out_sof              (out_sof),
    .out_sol              (out_sol),
    .out_data             (out_data),
    .out_ready            (out_ready),
    .sensor_ambient_valid (sensor_ambient_valid),
    .sensor_ambient       (sensor_ambient),
    .sensor_temp_valid    (sensor_temp_valid),
    .sensor_temp          (sensor_temp),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // RUN STATE
  string test_name = "";
  bit    finished = 1'b0;
  bit    checks_on = 1'b0;
  bit    reset_acted = 1'b0;
  real   deadline_ns = 2.0e6;
  bit    backpressure = 1'b0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // The failing process stops here, so BENCH FAIL stays the last line of the run
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL test=%s time=%0.3f ns: %s", test_name, now_ns(), reason);
      $finish;
    end
    forever
      #(1ns);
  endtask

  task automatic note(input string text);
    if (!finished)
      $display("%s", text);
  endtask

  // Independent xorshift streams, so that every run is the same whatever $urandom is seeded with
  bit [31:0] prng [0:3] = '{32'h1234_5678, 32'h9E37_79B9, 32'h0BAD_F00D, 32'h2545_F491};

  function automatic bit [31:0] draw(input int stream);
    bit [31:0] x;
    x = prng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    prng[stream] = x;
    return x;
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.0)
      clk_period = 7.1428;
    forever #(clk_period / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    #(reg_phase * 1ns);
    forever #(reg_period / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  // WATCHDOG
  initial
    forever begin
      #(1us);
      if (now_ns() > deadline_ns)
        fail($sformatf("watchdog: run still going at its deadline of %0.0f ns", deadline_ns));
    end

  task automatic extend_deadline(input real length_ns);
    if (now_ns() + length_ns > deadline_ns)
      deadline_ns = now_ns() + length_ns;
  endtask

  // CLOCK EDGE TRACKING
  real last_clk_rise_ns = 0.0;
  real last_reg_rise_ns = 0.0;
  real both_high_ns = 0.0;
  longint cycle = 0;

  real clk_rise_period_ns = 0.0;

  // The edges fall on the time precision's grid, so the period is measured rather than taken from the plusarg
  always @(posedge clk) begin
    clk_rise_period_ns = now_ns() - last_clk_rise_ns;
    last_clk_rise_ns = now_ns();
  end

  always @(posedge reg_clk)
    last_reg_rise_ns = now_ns();

  // Reset edges are kept 0.1 ns clear of every rising clock edge, so no check races the reset
  task automatic clear_of_edges();
    repeat (6) begin
      real t;
      t = now_ns();
      if (t - last_clk_rise_ns < 0.1 || last_clk_rise_ns + clk_period - t < 0.1 ||
          t - last_reg_rise_ns < 0.1 || last_reg_rise_ns + reg_period - t < 0.1)
        #(0.3ns);
    end
  endtask

  // RESET DRIVERS
  real reset_first_ns = -1.0;
  int  core_resets = 0;
  int  port_resets = 0;

  task automatic note_release();
    if (rst_n && reg_rst_n)
      both_high_ns = now_ns();
  endtask

  task automatic mark_assert();
    if (reset_first_ns < 0.0)
      reset_first_ns = now_ns();
  endtask

  task automatic pulse_core(input real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    mark_assert();
    core_resets++;
    #(length_ns * 1ns);
    clear_of_edges();
    rst_n = 1'b1;
    note_release();
  endtask

  task automatic pulse_port(input real length_ns);
    clear_of_edges();
    reg_rst_n = 1'b0;
    mark_assert();
    port_resets++;
    #(length_ns * 1ns);
    clear_of_edges();
    reg_rst_n = 1'b1;
    note_release();
  endtask

  task automatic pulse_both(input real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mark_assert();
    core_resets++;
    port_resets++;
    #(length_ns * 1ns);
    clear_of_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    note_release();
  endtask

  // Each reset is held for exactly its minimum length, and overlapping pulses are staggered
  task automatic apply_reset(input int kind);
    real length_ns;
    real stagger_ns;
    length_ns = RESET_PERIODS * reg_period;
    stagger_ns = reg_period * (0.3 + 3.4 * real'(draw(3) % 1000) / 1000.0);
    case (kind)
      RESET_CORE: pulse_core(length_ns);
      RESET_PORT: pulse_port(length_ns);
      RESET_BOTH: pulse_both(length_ns);
      RESET_CORE_FIRST:
        fork
          pulse_core(length_ns);
          begin
            #(stagger_ns * 1ns);
            pulse_port(length_ns);
          end
        join
      default:
        fork
          pulse_port(length_ns);
          begin
            #(stagger_ns * 1ns);
            pulse_core(length_ns);
          end
        join
    endcase
  endtask

  function automatic bit core_is_reset(input int kind);
    return kind != RESET_PORT;
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_PORT: return "port reset";
      RESET_BOTH: return "both resets together";
      RESET_CORE_FIRST: return "core reset overlapped by a later port reset";
      default: return "port reset overlapped by a later core reset";
    endcase
  endfunction

  // OUTPUT SCOREBOARD AND PIXEL CHECKS
  logic [63:0] stim_mem [0:STIM_WORDS-1];
  logic [32:0] expect_mem [0:EXPECT_WORDS-1];
  int     stim_count = 0;
  int     expect_count = 0;
  int     expect_index = 0;
  bit     compare_on = 1'b0;
  bit     out_ready_held = 1'b1;
  longint accept_queue [$];
  longint accepted = 0;
  longint departed = 0;
  longint valid_cycles = 0;
  longint valid_accepted = 0;
  int     max_latency = 0;
  int     build_wait = 0;
  bit     build_seen = 1'b0;
  bit     offer_pending = 1'b0;
  logic [31:0] offer_word = '0;
  bit     wait_record = 1'b0;
  bit     wait_bright [longint];

  always @(posedge clk) begin
    logic [31:0] word;
    longint latency;
    longint accepted_at;
    cycle++;
    word = {out_sof, out_sol, out_data};
    if (checks_on && $isunknown({in_ready, out_valid}))
      fail("in_ready or out_valid unknown after reset");
    if (!rst_n) begin
      if (reset_acted && in_ready)
        fail("in_ready high while rst_n is low");
      if (reset_acted && out_valid)
        fail("out_valid high while rst_n is low");
      accept_queue.delete();
      compare_on = 1'b0;
      build_seen = 1'b0;
      build_wait = 0;
      offer_pending = 1'b0;
    end else if (checks_on) begin
      if (in_ready)
        build_seen = 1'b1;
      if (!build_seen) begin
        build_wait++;
        if (build_wait > BUILD_CYCLES)
          fail($sformatf("in_ready not high %0d cycles after the core reset ended", BUILD_CYCLES));
      end

      // in_ready may fall only when the FIFO cannot take every pixel in flight and one more
      if (build_seen && !in_ready && accept_queue.size() < FIFO_DEPTH)
        fail($sformatf("in_ready low with only %0d pixels in flight", accept_queue.size()));

      // held output
      if (offer_pending) begin
        if (!out_valid)
          fail("out_valid fell before its pixel was transferred");
        else if (word != offer_word)
          fail($sformatf("output pixel changed from %08h to %08h before its transfer", offer_word, word));
      end
      if (out_valid && $isunknown(word))
        fail("out_sof, out_sol or out_data unknown while out_valid is high");

      // offered exactly 11 cycles after acceptance, or later behind older pixels
      if (out_valid && accept_queue.size() == 0)
        fail("out_valid high with no pixel in flight");
      if (out_valid && accept_queue.size() != 0 && cycle - accept_queue[0] < LATENCY)
        fail($sformatf("pixel offered %0d cycles after its acceptance", cycle - accept_queue[0] - 1));
      if (!out_valid && accept_queue.size() != 0 && cycle - accept_queue[0] >= LATENCY)
        fail($sformatf("pixel accepted %0d cycles ago is not offered", cycle - accept_queue[0]));

      if (out_valid && out_ready && accept_queue.size() != 0) begin
        accepted_at = accept_queue.pop_front();
        latency = cycle - accepted_at;
        if (wait_record)
          wait_bright[accepted_at] = out_data[29];
        departed++;
        if (latency > max_latency)
          max_latency = int'(latency);
        if (out_ready_held && latency != LATENCY)
          fail($sformatf("latency %0d cycles with out_ready held high", latency));
        if (compare_on) begin
          if (expect_index >= expect_count)
            fail($sformatf("output pixel %0d (%08h) beyond the %0d expected", expect_index, word, expect_count));
          else if (word != expect_mem[expect_index][31:0])
            fail($sformatf("output pixel %0d: expected %08h, got %08h", expect_index,
                           expect_mem[expect_index][31:0], word));
          expect_index++;
        end
      end
      offer_pending = out_valid && !out_ready;
      offer_word = word;

      if (in_valid && build_seen)
        valid_cycles++;
      if (in_valid && in_ready) begin
        accept_queue.push_back(cycle);
        accepted++;
        if (build_seen)
          valid_accepted++;
      end
      if (accept_queue.size() > FIFO_DEPTH)
        fail($sformatf("%0d pixels in flight, over the FIFO depth", accept_queue.size()));
    end
  end

  // REGISTER PORT CHECKS
  // reg_ack is a reg_clk flop, so a core reset pulls it low at the first reg_clk edge it meets.
  logic core_reset_at_edge = 1'b0;

  always @(posedge reg_clk) begin
    if (checks_on && $isunknown(reg_ack))
      fail("reg_ack unknown after reset");
    if (reset_acted && !reg_rst_n && reg_ack)
      fail("reg_ack high while reg_rst_n is asserted");
    core_reset_at_edge <= reset_acted && !rst_n;
  end

  always @(negedge reg_clk) begin
    if (core_reset_at_edge && !rst_n && reg_ack)
      fail("reg_ack high after a reg_clk edge in core reset");
  end

  // The short delay skips zero-width pulses of a netlist without delays
  always @(posedge reg_ack) begin
    #(0.01ns);
    if (reset_acted && reg_ack && (!rst_n || !reg_rst_n))
      fail("reg_ack rose while a reset is asserted");
    if (reset_acted && reg_ack && !reg_req)
      fail("reg_ack rose while reg_req is low");
  end

  // REGISTER PORT DRIVER
  bit port_busy = 1'b0;
  int max_register_ack = 0;
  int max_glyph_ack = 0;
  int max_release_ack = 0;
  int accesses = 0;

  task automatic port_lock();
    while (port_busy)
      @(negedge reg_clk);
    port_busy = 1'b1;
  endtask

  task automatic port_unlock();
    port_busy = 1'b0;
  endtask

  // Four-phase access from a falling reg_clk edge. The acknowledge bound counts rising edges from the
  // request, or from the release of the last reset when a reset overlaps the access.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output real ack_ns);
    int  edges;
    int  bound;
    bit  after_release;
    real previous_ns;
    bound = (address >= ADDR_GLYPH0 && address < 12'h300) ? GLYPH_ACK_BOUND : REGISTER_ACK_BOUND;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : draw(1);
    reg_req = 1'b1;
    accesses++;
    previous_ns = now_ns();
    after_release = 1'b0;
    edges = 0;
    forever begin
      @(posedge reg_clk);
      if (!rst_n || !reg_rst_n) begin
        edges = 0;
        after_release = 1'b1;
      end else if (both_high_ns > previous_ns) begin
        edges = 1;
        after_release = 1'b1;
      end else
        edges++;
      previous_ns = now_ns();
      if (reg_ack)
        break;
      if (edges > bound)
        fail($sformatf("%s of %03h: reg_ack not high within %0d reg_clk cycles%s", write ? "write" : "read",
                       address, bound, after_release ? " of the reset release" : ""));
    end
    rdata = reg_rdata;
    ack_ns = now_ns();
    if (!write && $isunknown(rdata))
      fail($sformatf("read of %03h: reg_rdata unknown", address));
    if (after_release) begin
      if (edges - 1 > max_release_ack)
        max_release_ack = edges - 1;
    end else if (bound == GLYPH_ACK_BOUND) begin
      if (edges - 1 > max_glyph_ack)
        max_glyph_ack = edges - 1;
    end else if (edges - 1 > max_register_ack)
      max_register_ack = edges - 1;

    @(negedge reg_clk);
    if (!write && rst_n && reg_rst_n && reg_rdata !== rdata)
      fail($sformatf("read of %03h: reg_rdata changed before reg_req fell", address));
    reg_req = 1'b0;
    reg_write = draw(1) & 1;
    reg_addr = draw(1);
    reg_wdata = draw(1);
    edges = 0;
    forever begin
      @(posedge reg_clk);
      edges++;
      if (!reg_ack)
        break;
      if (edges > REGISTER_ACK_BOUND)
        fail($sformatf("access to %03h: reg_ack still high %0d reg_clk cycles after reg_req fell",
                       address, REGISTER_ACK_BOUND));
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    real ack_ns;
    @(negedge reg_clk);
    reg_access(1'b1, address, data, rdata, ack_ns);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] rdata);
    real ack_ns;
    @(negedge reg_clk);
    reg_access(1'b0, address, 32'h0, rdata, ack_ns);
  endtask

  task automatic check_word(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string context_text);
    logic [31:0] rdata;
    read_word(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h (mask %08h)", context_text, address, rdata,
                     expected, mask));
  endtask

  // REGISTER MAP
  function automatic int slot_field(input logic [11:0] address);
    return (address >= 12'h080 && address < 12'h080 + 8 * MIN_SLOTS) ? int'(address[2:0]) : -1;
  endfunction

  // Writable bits of a working register, 0 for read-only and unmapped addresses
  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address) inside
      12'h001: return 32'h0000_0001;
      12'h003: return 32'h0000_0001;
      12'h008, 12'h009: return 32'hFFFF_FFFF;
      12'h00A: return 32'h0000_1FFF;
      12'h00B: return 32'h0000_00FF;
      12'h00C: return 32'h0FFF_1FFF;
      12'h00D: return 32'h0FFF_0FFF;
      12'h00E: return 32'h0000_FFFF;
      [12'h010:12'h018]: return 32'h0000_FFFF;
      [12'h020:12'h028], [12'h030:12'h038], [12'h040:12'h048]: return 32'h0000_03FF;
      [12'h050:12'h058], [12'h060:12'h068], [12'h070:12'h078]: return 32'h0000_0FFF;
      default: ;
    endcase
    case (slot_field(address))
      0: return 32'h0000_0033;
      1: return 32'h07FF_07FF;
      2: return 32'h007F_007F;
      3: return 32'h0000_00FF;
      4: return 32'hFFFF_FFFF;
      5: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    int n;
    n = int'(address[3:0]);
    case (address) inside
      12'h000: return ID_VALUE;
      12'h003: return 32'h1;
      12'h004: return 32'h1000_1000;
      12'h008, 12'h009: return 32'hFFFF_FFFF;
      12'h00A: return 32'h1000;
      12'h00B: return 32'h22;
      12'h00C: return 32'h1000;
      12'h00D: return 32'h0FFF;
      12'h00E: return 32'h0400;
      12'h010, 12'h014, 12'h018: return 32'h0800;
      [12'h020:12'h028], [12'h030:12'h038], [12'h040:12'h048]: return (n == 8) ? 32'd1023 : 32'(128 * n);
      [12'h050:12'h058], [12'h060:12'h068], [12'h070:12'h078]: return (n == 8) ? 32'd4095 : 32'(512 * n);
      default: return 32'h0;
    endcase
  endfunction

  localparam logic [11:0] READ_ONLY [0:7] = '{12'h000, 12'h004, 12'h005, 12'h006, 12'h007, 12'h00F, 12'h019,
                                              12'h086};
  logic [11:0] working_list [$];
  logic [11:0] reset_list [$];

  task automatic build_register_lists();
    for (int a = 0; a < 12'h080 + 8 * MIN_SLOTS; a++)
      if (field_mask(12'(a)) != 0 && a != ADDR_CTRL)
        working_list.push_back(12'(a));
    for (int a = 0; a < 12'h080 + 8 * MIN_SLOTS; a++)
      reset_list.push_back(12'(a));
    reset_list.push_back(12'h0FF);
    reset_list.push_back(12'h300);
    reset_list.push_back(12'hFFF);
  endtask

  // Every register after a core reset and the build, before any pixel or sensor sample
  task automatic check_reset_values(input string context_text);
    foreach (reset_list[i])
      check_word(reset_list[i], reset_value(reset_list[i]), 32'hFFFF_FFFF, context_text);
  endtask

  // PIXEL AND SENSOR DRIVERS
  bit     replay_abort = 1'b0;
  bit     replay_running = 1'b0;
  int     replay_position = 0;
  bit     apply_pending = 1'b0;
  logic [31:0] case_limit = 32'hFFFF_FFFF;

  // All pixel-side inputs change on the falling clk edge and are read by the device on the rising one
  task automatic drive_pixel(input logic sof, input logic sol, input logic [35:0] data);
    int waited;
    in_valid = 1'b1;
    in_sof = sof;
    in_sol = sol;
    in_data = data;
    waited = 0;
    forever begin
      @(posedge clk);
      if (in_ready && rst_n)
        break;
      if (replay_abort)
        return;
      waited++;
      if (waited > 4 * BUILD_CYCLES)
        fail($sformatf("pixel not accepted within %0d cycles", 4 * BUILD_CYCLES));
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
    int waited;
    in_valid = 1'b0;
    waited = 0;
    while (!in_ready) begin
      @(negedge clk);
      waited++;
      if (replay_abort)
        return;
      if (waited > 4 * BUILD_CYCLES)
        fail($sformatf("in_ready not high within %0d cycles", 4 * BUILD_CYCLES));
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string stim_path;
    string expect_path;
    int    file;
    stim_path = {"tests/cases/", name, ".stim"};
    expect_path = {"tests/cases/", name, ".expect"};
    file = $fopen(stim_path, "r");
    if (file == 0)
      fail({"cannot open ", stim_path});
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0)
      fail({"cannot open ", expect_path});
    $fclose(file);
    for (int i = 0; i < STIM_WORDS; i++)
      stim_mem[i] = 64'h0;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_mem[i] = {1'b1, 32'h0};
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);
    stim_count = 0;
    while (stim_count < STIM_WORDS && stim_mem[stim_count][63:60] != OP_END)
      stim_count += (stim_mem[stim_count][63:60] == OP_READ_MASKED) ? 2 : 1;
    if (stim_count >= STIM_WORDS)
      fail({stim_path, " has no END word"});
    expect_count = 0;
    while (expect_count < EXPECT_WORDS && !expect_mem[expect_count][32])
      expect_count++;
    note($sformatf("case %s: %0d stimulus words, %0d expected pixels", name, stim_count, expect_count));
    extend_deadline(3.0 * case_cycles() * clk_period + 2.0e5);
  endtask

  // Core cycles that the case takes at full rate, for the watchdog
  function automatic real case_cycles();
    real total;
    total = 2.0 * BUILD_CYCLES;
    for (int i = 0; i < stim_count; i++)
      case (stim_mem[i][63:60])
        OP_IDLE: total += real'(stim_mem[i][31:0]);
        OP_WRITE, OP_READ, OP_READ_MASKED: total += 150.0;
        OP_PIXEL: total += backpressure ? 4.0 : 1.0;
        default: total += 1.0;
      endcase
    return total;
  endfunction

  // True when the replay will not need the register port for the next cycles, so that a bench access
  // placed there cannot move the case's timing
  function automatic bit port_free_for(input int position, input int cycles);
    int total;
    total = 0;
    for (int i = position; i < stim_count && total < cycles; i++)
      case (stim_mem[i][63:60])
        OP_WRITE, OP_READ, OP_READ_MASKED: return 1'b0;
        OP_IDLE: total += int'(stim_mem[i][31:0]);
        default: total += 1;
      endcase
    return 1'b1;
  endfunction

  task automatic replay_access(input int position, input logic [63:0] word, input bit masked);
    logic [31:0] rdata;
    logic [31:0] mask;
    real ack_ns;
    in_valid = 1'b0;
    mask = masked ? stim_mem[position + 1][31:0] : 32'hFFFF_FFFF;
    port_lock();
    if (!replay_abort) begin
      @(negedge reg_clk);
      reg_access(word[63:60] == OP_WRITE, word[43:32], word[31:0], rdata, ack_ns);
      if (word[63:60] == OP_WRITE) begin
        if (word[43:32] == ADDR_LIMIT)
          case_limit = word[31:0];
        if (word[43:32] == ADDR_CTRL && word[0])
          apply_pending = 1'b1;
      end else if (!replay_abort && (rdata & mask) !== (word[31:0] & mask))
        fail($sformatf("case word %0d: read of %03h gave %08h, expected %08h (mask %08h)", position,
                       word[43:32], rdata, word[31:0], mask));
    end
    port_unlock();
    @(negedge clk);
  endtask

  // Replays the loaded case from a falling clk edge, up to END or until a core reset aborts it
  task automatic replay();
    int i;
    logic [63:0] word;
    replay_running = 1'b1;
    expect_index = 0;
    compare_on = 1'b1;
    i = 0;
    while (!replay_abort) begin
      word = stim_mem[i];
      replay_position = i;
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
        default: fail($sformatf("case word %0d: unknown opcode %h", i, word[63:60]));
      endcase
      i++;
    end
    in_valid = 1'b0;
    replay_position = stim_count;
    replay_running = 1'b0;
  endtask

  task automatic drain();
    int waited;
    in_valid = 1'b0;
    waited = 0;
    while (accept_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("%0d pixels still in flight 20000 cycles after the last input", accept_queue.size()));
    end
  endtask

  // Waits for every pixel in flight, then holds the output count against the expected file
  task automatic drain_and_count();
    drain();
    repeat (4 * LATENCY)
      @(posedge clk);
    if (expect_index != expect_count)
      fail($sformatf("%0d output pixels, expected %0d", expect_index, expect_count));
    compare_on = 1'b0;
    @(negedge clk);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    @(negedge clk);
    replay();
    drain_and_count();
  endtask

  // OUTPUT BACKPRESSURE
  int ready_duty = 50;

  always @(negedge clk) begin
    if (backpressure) begin
      if (cycle % 200 == 0)
        ready_duty = (draw(2) % 3 == 0) ? 10 : ((draw(2) % 2 == 0) ? 50 : 90);
      out_ready = (draw(2) % 100) < 32'(ready_duty);
    end else
      out_ready = 1'b1;
  end

  // RANDOM TRAFFIC
  bit random_traffic = 1'b0;
  bit random_sensors = 1'b0;

  initial begin : random_source
    int x;
    int y;
    int gap;
    bit taken;
    x = 0;
    y = 0;
    gap = SOF_GAP + 4;
    forever begin
      @(posedge clk);
      taken = in_valid && in_ready;
      @(negedge clk);
      if (random_sensors && rst_n) begin
        sensor_ambient_valid = (draw(0) % 97) == 0;
        sensor_ambient = draw(0);
        sensor_temp_valid = (draw(0) % 89) == 0;
        sensor_temp = draw(0);
      end else if (!replay_running) begin
        sensor_ambient_valid = 1'b0;
        sensor_temp_valid = 1'b0;
      end
      if (!random_traffic) begin
        if (!replay_running)
          in_valid = 1'b0;
        continue;
      end
      if (in_valid && !taken && rst_n)
        continue;
      if (taken) begin
        x++;
        if (x == 40) begin
          x = 0;
          y++;
          if (y == 12) begin
            y = 0;
            gap = SOF_GAP + 4 + int'(draw(0) % 64);
          end
        end
      end
      if (gap > 0) begin
        gap--;
        in_valid = 1'b0;
      end else begin
        in_valid = (draw(0) % 8) != 0;
        in_sof = x == 0 && y == 0;
        in_sol = x == 0;
        in_data = {draw(0), draw(0)};
      end
    end
  end

  // RESET ACCESS SWEEP
  real sweep_window_ns = 0.0;
  int  sweep_iterations = 0;
  int  sweep_writes = 0;
  int  sweep_reads = 0;
  int  sweep_acked_before = 0;
  int  max_iteration_cycles = 300;

  // One access with a reset pattern asserted offset_ns after the request rises (before it when negative),
  // then an access raised in the first reg_clk cycle after the release
  task automatic access_under_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input int kind, input real offset_ns, output logic [31:0] rdata,
                                    output bit acked_before, output logic [31:0] follow_rdata,
                                    input logic [11:0] follow_address);
    real ack_ns;
    real follow_ns;
    @(negedge reg_clk);
    reset_first_ns = -1.0;
    fork
      begin
        @(negedge reg_clk);
        reg_access(write, address, data, rdata, ack_ns);
      end
      begin
        #((reg_period + offset_ns) * 1ns);
        apply_reset(kind);
      end
    join
    // An acknowledge sampled at the first reg_clk edge of a reset was raised before it
    acked_before = ack_ns < reset_first_ns + reg_period;
    if (acked_before)
      sweep_acked_before++;
    if (write)
      sweep_writes++;
    else
      sweep_reads++;
    extend_deadline(2.0e5);
    @(negedge reg_clk);
    reg_access(1'b0, follow_address, 32'h0, follow_rdata, follow_ns);
    sweep_iterations++;
  endtask

  // Four-phase duration of a plain read, which sets the window that the reset sweeps
  task automatic measure_window();
    logic [31:0] rdata;
    real start_ns;
    real ack_ns;
    @(negedge reg_clk);
    start_ns = now_ns();
    reg_access(1'b0, ADDR_ID, 32'h0, rdata, ack_ns);
    sweep_window_ns = now_ns() - start_ns + reg_period;
    note($sformatf("four-phase read takes %0.1f ns; resets sweep %0.1f ns around each access",
                   now_ns() - start_ns, sweep_window_ns + reg_period));
  endtask

  function automatic logic [31:0] test_value();
    logic [31:0] v;
    v = draw(1);
    if (v == 32'hFFFF_FFFF || v == case_limit)
      v = v ^ 32'h0000_0F0F;
    return v;
  endfunction

  // Expected outcome of a sweep step, from the host's view of the acknowledge
  task automatic check_sweep_step(input bit write, input int kind, input logic [31:0] value,
                                  input logic [31:0] rdata, input bit acked_before,
                                  input logic [31:0] follow_rdata, input real offset_ns);
    logic [31:0] expected;
    string where;
    where = $sformatf("%s %0.1f ns from a %s request", reset_name(kind), offset_ns, write ? "write" : "read");
    if (write) begin
      expected = (core_is_reset(kind) && acked_before) ? 32'hFFFF_FFFF : value;
      if (follow_rdata !== expected)
        fail($sformatf("%s (acknowledged %s the reset): LIMIT reads %08h, expected %08h", where,
                       acked_before ? "before" : "after", follow_rdata, expected));
    end else begin
      expected = (core_is_reset(kind) && !acked_before) ? 32'hFFFF_FFFF : value;
      if (rdata !== expected)
        fail($sformatf("%s (acknowledged %s the reset): read gave %08h, expected %08h", where,
                       acked_before ? "before" : "after", rdata, expected));
      if (follow_rdata !== ID_VALUE)
        fail($sformatf("%s: following read of ID gave %08h", where, follow_rdata));
    end
  endtask

  // A write or a read of LIMIT (or a read of ID) swept against one reset pattern at one offset
  task automatic sweep_step(input bit write, input int kind, input real offset_ns, input bit read_id);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] follow_rdata;
    bit acked_before;
    value = test_value();
    if (read_id) begin
      access_under_reset(1'b0, ADDR_ID, 32'h0, kind, offset_ns, rdata, acked_before, follow_rdata, ADDR_ID);
      if (rdata !== ID_VALUE || follow_rdata !== ID_VALUE)
        fail($sformatf("read of ID across a reset %0.1f ns from the request gave %08h, then %08h", offset_ns,
                       rdata, follow_rdata));
      return;
    end
    if (write)
      access_under_reset(1'b1, ADDR_LIMIT, value, kind, offset_ns, rdata, acked_before, follow_rdata, ADDR_LIMIT);
    else begin
      write_word(ADDR_LIMIT, value);
      access_under_reset(1'b0, ADDR_LIMIT, 32'h0, kind, offset_ns, rdata, acked_before, follow_rdata, ADDR_ID);
    end
    check_sweep_step(write, kind, value, rdata, acked_before, follow_rdata, offset_ns);
  endtask

  function automatic real sweep_step_ns();
    return 0.9 * clk_period;
  endfunction

  // GLYPH RETENTION
  logic [31:0] glyph_values [0:3];
  localparam logic [11:0] GLYPH_PROBE [0:3] = '{12'h1FD, 12'h1FE, 12'h2FD, 12'h2FE};

  task automatic write_glyph_probes();
    for (int i = 0; i < 4; i++) begin
      glyph_values[i] = draw(1);
      write_word(GLYPH_PROBE[i], glyph_values[i]);
    end
  endtask

  task automatic check_glyph_probes(input string context_text);
    for (int i = 0; i < 4; i++)
      check_word(GLYPH_PROBE[i], glyph_values[i], 32'hFFFF_FFFF, context_text);
  endtask

  // A reset with no access pending, then a write or a read raised in the first reg_clk cycle after it
  task automatic reset_then_access(input int kind, input bit write);
    logic [31:0] value;
    logic [31:0] rdata;
    real ack_ns;
    value = test_value();
    @(negedge reg_clk);
    reset_first_ns = -1.0;
    apply_reset(kind);
    @(negedge reg_clk);
    if (write) begin
      reg_access(1'b1, ADDR_LIMIT, value, rdata, ack_ns);
      check_word(ADDR_LIMIT, value, 32'hFFFF_FFFF, {"write in the first cycle after a ", reset_name(kind)});
    end else begin
      reg_access(1'b0, ADDR_ID, 32'h0, rdata, ack_ns);
      if (rdata !== ID_VALUE)
        fail($sformatf("read of ID in the first cycle after a %s gave %08h", reset_name(kind), rdata));
    end
  endtask

  // GLYPH WAIT IN THE CORE
  // One-line frames on one glyph macro. The last slot covers the line and the others are one-pixel
  // holes in it, so the fetches run back to back for 2 x SPRITE_SLOTS - 2 pixels and end on the target
  // word, which the covering slot then reads for 15 more pixels. Each write toggles the target word
  // between full and empty coverage, so the first output pixel that shows the new word gives the edge
  // at which the macro took the write.
  localparam int WAIT_LINE = 64;
  localparam int WAIT_TARGET_X = 32;
  localparam int WAIT_TARGET_END = 48;
  localparam int WAIT_FRAMES = 800;
  localparam int WAIT_REPEATS = 2;
  localparam logic [7:0] WAIT_COVER_BASE = 8'h20;
  localparam logic [7:0] WAIT_TARGET_WORD = 8'h22;
  localparam logic [7:0] WAIT_HOLE_BASE = 8'h40;
  localparam logic [31:0] FULL_COVER = 32'hFFFF_FFFF;

  int     slot_count = 0;
  int     glyph_wait_bound = 0;
  int     max_glyph_wait = 0;
  int     glyph_waits_timed = 0;
  int     wait_frames_streamed = 0;
  bit     wait_streaming = 1'b0;
  bit     wait_covered = 1'b0;
  int     wait_last_frame = 0;
  longint wait_start [0:WAIT_FRAMES-1];
  longint wait_request [0:WAIT_FRAMES-1];
  int     wait_hits [int];

  function automatic int wait_gap(input int frame);
    return SOF_GAP + 2 + (frame * 5) % 7;
  endfunction

  // An absent slot's addresses are unmapped, so its base register reads 0 after a write
  task automatic probe_slot_count();
    logic [31:0] rdata;
    slot_count = 0;
    for (int s = 0; s < 16; s++) begin
      write_word(12'h083 + 12'(8 * s), 32'h5A);
      read_word(12'h083 + 12'(8 * s), rdata);
      if (rdata != 32'h5A)
        break;
      slot_count++;
    end
    if (slot_count < MIN_SLOTS || slot_count > 12)
      fail($sformatf("register map shows %0d sprite slots", slot_count));
    glyph_wait_bound = 2 * slot_count + 2;
  endtask

  task automatic configure_wait_slots(input bit macro);
    logic [11:0] glyph_base;
    logic [11:0] slot_base;
    int holes;
    holes = slot_count - 1;
    glyph_base = macro ? ADDR_GLYPH1 : ADDR_GLYPH0;
    for (int s = 0; s < slot_count; s++) begin
      slot_base = 12'h080 + 12'(8 * s);
      write_word(slot_base, {30'd0, macro, 1'b1});
      if (s < holes) begin
        write_word(slot_base + 12'd1, 32'(WAIT_TARGET_X + 1 - 2 * holes + 2 * s));
        write_word(slot_base + 12'd2, 32'h0001_0001);
        write_word(slot_base + 12'd3, 32'(WAIT_HOLE_BASE) + 32'(s));
        write_word(glyph_base + 12'(WAIT_HOLE_BASE) + 12'(s), FULL_COVER);
      end else begin
        write_word(slot_base + 12'd1, 32'h0);
        write_word(slot_base + 12'd2, 32'h0001_0000 | 32'(WAIT_LINE));
        write_word(slot_base + 12'd3, 32'(WAIT_COVER_BASE));
      end
      write_word(slot_base + 12'd4, 32'hFFFF_FFFF);
      write_word(slot_base + 12'd5, 32'hF);
    end
    for (int w = 0; w < 4; w++)
      write_word(glyph_base + 12'(WAIT_COVER_BASE) + 12'(w), FULL_COVER);
    write_word(ADDR_CTRL, 32'h1);
  endtask

  // Black one-line frames on a fixed schedule of accept edges, each line its own start of frame
  task automatic stream_wait_frames();
    longint start;
    @(negedge clk);
    start = cycle + 1;
    for (int k = 0; k < WAIT_FRAMES; k++) begin
      wait_start[k] = start;
      wait_request[k] = -1;
      start += WAIT_LINE + wait_gap(k);
    end
    replay_running = 1'b1;
    wait_streaming = 1'b1;
    wait_frames_streamed = 0;
    for (int k = 0; k < WAIT_FRAMES; k++) begin
      if (wait_covered && k > wait_last_frame + 2)
        break;
      for (int x = 0; x < WAIT_LINE; x++)
        drive_pixel(x == 0, x == 0, 36'h0);
      idle_cycles(wait_gap(k));
      wait_frames_streamed++;
    end
    wait_streaming = 1'b0;
    replay_running = 1'b0;
  endtask

  // Called at a falling reg_clk edge, for a request raised there. The next reg_clk edge takes it, and
  // the core sees it at the second clk edge after that one, a synchronizer that never resolves late.
  // Edges within 0.05 ns of a clk edge give no answer.
  function automatic bit core_request_edge(output longint request_edge);
    real take_ns;
    real edge_ns;
    request_edge = cycle;
    if (now_ns() - last_clk_rise_ns < 0.05)
      return 1'b0;
    take_ns = now_ns() + reg_period / 2.0;
    edge_ns = last_clk_rise_ns + clk_rise_period_ns;
    while (edge_ns < take_ns - 0.05) begin
      request_edge++;
      edge_ns += clk_rise_period_ns;
    end
    if (edge_ns < take_ns + 0.05)
      return 1'b0;
    request_edge += 2;
    return 1'b1;
  endfunction

  // A write is raised only when the core would see it at an offset of the frame still short of its
  // repeats, one write a frame.
  task automatic aim_wait_writes(input bit macro);
    logic [31:0] rdata;
    real ack_ns;
    bit  full;
    int  lowest;
    int  highest;
    int  frame;
    full = 1'b1;
    lowest = WAIT_TARGET_X - 2 * slot_count;
    highest = WAIT_TARGET_END - 3;
    frame = 0;
    wait_hits.delete();
    wait_covered = 1'b0;
    while (!wait_streaming)
      @(negedge reg_clk);
    while (wait_streaming && !wait_covered) begin
      longint request_edge;
      int offset;
      bit covered;
      @(negedge reg_clk);
      if (!core_request_edge(request_edge))
        continue;
      while (frame < WAIT_FRAMES - 1 && wait_start[frame + 1] <= request_edge)
        frame++;
      offset = int'(request_edge - wait_start[frame]);
      if (offset < lowest || offset > highest || wait_request[frame] >= 0)
        continue;
      if (wait_hits.exists(offset) && wait_hits[offset] >= WAIT_REPEATS)
        continue;
      if (!wait_hits.exists(offset))
        wait_hits[offset] = 0;
      wait_hits[offset]++;
      wait_request[frame] = request_edge;
      wait_last_frame = frame;
      full = !full;
      reg_access(1'b1, (macro ? ADDR_GLYPH1 : ADDR_GLYPH0) + 12'(WAIT_TARGET_WORD), full ? FULL_COVER : 32'h0,
                 rdata, ack_ns);
      read_word((macro ? ADDR_GLYPH1 : ADDR_GLYPH0) + 12'(WAIT_TARGET_WORD), rdata);
      if (rdata !== (full ? FULL_COVER : 32'h0))
        fail($sformatf("G%0d: target word reads %08h while pixels fetch", macro, rdata));
      covered = 1'b1;
      for (int o = lowest; o <= highest; o++)
        if (!wait_hits.exists(o) || wait_hits[o] < WAIT_REPEATS)
          covered = 1'b0;
      wait_covered = covered;
    end
    if (!wait_covered)
      fail($sformatf("G%0d: writes did not reach every offset of the fetch burst in %0d frames", macro, WAIT_FRAMES));
  endtask

  // Each frame is judged once its target pixels have left. The edge is exact where the new word first
  // shows after the target's first pixel, and a lower bound where it shows only in a later frame.
  task automatic watch_wait_frames(input bit macro);
    bit content;
    content = 1'b1;
    while (!wait_streaming)
      @(negedge clk);
    for (int k = 0; k < WAIT_FRAMES; k++) begin
      int first_new;
      int wait_cycles;
      while (cycle < wait_start[k] + WAIT_TARGET_END + LATENCY + 2) begin
        if (!wait_streaming && k >= wait_frames_streamed)
          return;
        @(negedge clk);
      end
      first_new = -1;
      for (int x = WAIT_TARGET_X; x < WAIT_TARGET_END; x++) begin
        longint pixel_edge;
        pixel_edge = wait_start[k] + x;
        if (!wait_bright.exists(pixel_edge))
          fail($sformatf("G%0d frame %0d: pixel %0d not accepted at its scheduled edge", macro, k, x));
        if (wait_bright[pixel_edge] != content) begin
          if (first_new < 0)
            first_new = x;
        end else if (first_new >= 0)
          fail($sformatf("G%0d frame %0d: target word shows its old content again at pixel %0d", macro, k, x));
      end
      if (wait_request[k] < 0) begin
        if (first_new >= 0)
          fail($sformatf("G%0d frame %0d: target word changed without a write", macro, k));
        continue;
      end
      content = !content;
      if (first_new < 0) begin
        wait_cycles = int'(wait_start[k] + WAIT_TARGET_END + 1 - wait_request[k]);
        if (wait_cycles > glyph_wait_bound)
          fail($sformatf("G%0d frame %0d: write at the macro %0d or more clk cycles after the request, bound %0d",
                         macro, k, wait_cycles, glyph_wait_bound));
      end else if (first_new > WAIT_TARGET_X) begin
        wait_cycles = int'(wait_start[k] + first_new + 1 - wait_request[k]);
        glyph_waits_timed++;
        if (wait_cycles > max_glyph_wait)
          max_glyph_wait = wait_cycles;
        if (wait_cycles > glyph_wait_bound)
          fail($sformatf("G%0d frame %0d: write at the macro %0d clk cycles after the request, bound %0d",
                         macro, k, wait_cycles, glyph_wait_bound));
      end
    end
  endtask

  task automatic measure_glyph_wait(input bit macro);
    configure_wait_slots(macro);
    extend_deadline(1.5e6);
    wait_bright.delete();
    wait_record = 1'b1;
    fork
      stream_wait_frames();
      aim_wait_writes(macro);
      watch_wait_frames(macro);
    join
    drain();
    wait_record = 1'b0;
    note($sformatf("G%0d: %0d one-line frames, %0d writes aimed at the fetch burst", macro, wait_frames_streamed,
                   wait_hits.sum()));
  endtask

  // ACCESSES AT A START OF FRAME
  // One-line black frames under slot 0, which covers the line with full coverage in white when it is
  // enabled. A register access is performed at the second clk edge after the core sees its request, so
  // the bench can accept a start of frame a chosen number of edges after that access.
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_SLOT0_CTRL = 12'h080;

  // Drives a one-line frame whose first pixel is accepted at the given edge, from an idle input
  task automatic frame_at(input longint sof_edge);
    @(negedge clk);
    if (cycle >= sof_edge)
      fail($sformatf("frame for edge %0d started too late, at edge %0d", sof_edge, cycle));
    while (cycle < sof_edge - 1)
      @(negedge clk);
    for (int x = 0; x < WAIT_LINE; x++)
      drive_pixel(x == 0, x == 0, 36'h0);
    in_valid = 1'b0;
  endtask

  task automatic frame_now(output longint sof_edge);
    idle_cycles(SOF_GAP + 4);
    sof_edge = cycle + 2;
    frame_at(sof_edge);
    idle_cycles(SOF_GAP + 4);
  endtask

  // A start of frame accepted sof_after edges after the edge that performs the access
  task automatic access_at_sof(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int sof_after, output logic [31:0] rdata, output longint sof_edge);
    longint access_edge;
    real ack_ns;
    idle_cycles(SOF_GAP + 4);
    forever begin
      @(negedge reg_clk);
      if (core_request_edge(access_edge))
        break;
    end
    access_edge += 2;
    sof_edge = access_edge + sof_after;
    fork
      reg_access(write, address, data, rdata, ack_ns);
      frame_at(sof_edge);
    join
    idle_cycles(SOF_GAP + 4);
  endtask

  // All pixels of a one-line frame are white or all black, once they have left
  task automatic expect_frame(input longint sof_edge, input bit white, input string label);
    int count;
    drain();
    repeat (2)
      @(negedge clk);
    count = 0;
    for (int x = 0; x < WAIT_LINE; x++) begin
      if (!wait_bright.exists(sof_edge + x))
        fail($sformatf("%s: pixel %0d not accepted at its edge", label, x));
      count += int'(wait_bright[sof_edge + x]);
    end
    if (count != (white ? WAIT_LINE : 0))
      fail($sformatf("%s: %0d of %0d pixels under the slot, expected %0d", label, count, WAIT_LINE,
                     white ? WAIT_LINE : 0));
  endtask

  // Shadow enable of slot 0 set to the given value by a plain apply, working enable left at next_working
  task automatic set_slot_state(input bit shadow, input bit next_working);
    longint sof_edge;
    write_word(ADDR_SLOT0_CTRL, {31'd0, shadow});
    write_word(ADDR_CTRL, 32'h1);
    frame_now(sof_edge);
    expect_frame(sof_edge, shadow, "plain apply");
    write_word(ADDR_SLOT0_CTRL, {31'd0, next_working});
  endtask

  task automatic test_accesses_at_sof();
    longint sof_edge;
    longint next_edge;
    logic [31:0] rdata;
    replay_running = 1'b1;
    wait_bright.delete();
    wait_record = 1'b1;
    write_word(ADDR_GLYPH0, FULL_COVER);
    write_word(ADDR_GLYPH0 + 12'd1, FULL_COVER);
    write_word(ADDR_GLYPH0 + 12'd2, FULL_COVER);
    write_word(ADDR_GLYPH0 + 12'd3, FULL_COVER);
    write_word(12'h081, 32'h0);
    write_word(12'h082, 32'h0001_0000 | 32'(WAIT_LINE));
    write_word(12'h083, 32'h0);
    write_word(12'h084, 32'hFFFF_FFFF);
    write_word(12'h085, 32'hF);

    // working write at the copy's edge waits for the next apply
    set_slot_state(1'b0, 1'b0);
    write_word(ADDR_CTRL, 32'h1);
    access_at_sof(1'b1, ADDR_SLOT0_CTRL, 32'h1, 0, rdata, sof_edge);
    expect_frame(sof_edge, 1'b0, "working write at the copy's edge");
    check_word(ADDR_CTRL, 32'h0, 32'h1, "APPLY after the copy");
    frame_now(next_edge);
    expect_frame(next_edge, 1'b0, "frame after the copy, no apply");
    write_word(ADDR_CTRL, 32'h1);
    frame_now(next_edge);
    expect_frame(next_edge, 1'b1, "next apply after a working write at the copy's edge");

    // working write one edge before the copy
    set_slot_state(1'b0, 1'b0);
    write_word(ADDR_CTRL, 32'h1);
    access_at_sof(1'b1, ADDR_SLOT0_CTRL, 32'h1, 1, rdata, sof_edge);
    expect_frame(sof_edge, 1'b1, "working write one edge before the copy");

    // APPLY set at the edge of a start of frame acts at the next one
    set_slot_state(1'b0, 1'b1);
    access_at_sof(1'b1, ADDR_CTRL, 32'h1, 0, rdata, sof_edge);
    expect_frame(sof_edge, 1'b0, "APPLY set at the edge of a start of frame");
    check_word(ADDR_CTRL, 32'h1, 32'h1, "APPLY set at the edge of a start of frame");
    frame_now(next_edge);
    expect_frame(next_edge, 1'b1, "start of frame after APPLY set at the edge of one");

    // APPLY set one edge before a start of frame acts at it
    set_slot_state(1'b0, 1'b1);
    access_at_sof(1'b1, ADDR_CTRL, 32'h1, 1, rdata, sof_edge);
    expect_frame(sof_edge, 1'b1, "APPLY set one edge before a start of frame");
    check_word(ADDR_CTRL, 32'h0, 32'h1, "APPLY set one edge before a start of frame");

    // APPLY written again at the edge of a start of frame that a pending APPLY copies at
    set_slot_state(1'b0, 1'b1);
    write_word(ADDR_CTRL, 32'h1);
    access_at_sof(1'b1, ADDR_CTRL, 32'h1, 0, rdata, sof_edge);
    expect_frame(sof_edge, 1'b1, "pending APPLY written again at the edge of a start of frame");
    check_word(ADDR_CTRL, 32'h1, 32'h1, "pending APPLY written again at the edge of a start of frame");
    write_word(ADDR_SLOT0_CTRL, 32'h0);
    frame_now(next_edge);
    expect_frame(next_edge, 1'b0, "second copy of an APPLY written again at a start of frame");

    // reads of APPLY at the edge of its copy and one edge after it
    write_word(ADDR_CTRL, 32'h1);
    access_at_sof(1'b0, ADDR_CTRL, 32'h0, 0, rdata, sof_edge);
    if (rdata[0] !== 1'b1)
      fail("read of CTRL at the edge of the copy gave APPLY 0");
    write_word(ADDR_CTRL, 32'h1);
    access_at_sof(1'b0, ADDR_CTRL, 32'h0, -1, rdata, sof_edge);
    if (rdata[0] !== 1'b0)
      fail("read of CTRL one edge after the copy gave APPLY 1");

    // LATE_SWAP cleared at the edge that sets it, and one edge later
    for (int late = 0; late < 2; late++) begin
      frame_now(next_edge);
      idle_cycles(2 * BUILD_CYCLES);
      frame_now(next_edge);
      write_word(ADDR_STATUS, 32'h1);
      access_at_sof(1'b1, ADDR_STATUS, 32'h1, -1 - late, rdata, sof_edge);
      check_word(ADDR_STATUS, late ? 32'h0 : 32'h1, 32'h1,
                 late ? "LATE_SWAP cleared one edge after it is set" : "LATE_SWAP cleared as it is set");
    end

    drain();
    wait_record = 1'b0;
    replay_running = 1'b0;
    note("accesses at a start of frame: working write, APPLY set and read, LATE_SWAP cleared at chosen edges");
  endtask

  // Samples held valid through a core reset and its first two clk edges after release are all lost,
  // so FILTERED and the target gain keep their reset values
  task automatic samples_across_core_reset();
    replay_running = 1'b1;
    @(negedge clk);
    sensor_ambient_valid = 1'b1;
    sensor_ambient = 12'hFFF;
    sensor_temp_valid = 1'b1;
    sensor_temp = 12'hFFF;
    wait (!rst_n);
    wait (rst_n);
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    sensor_ambient_valid = 1'b0;
    sensor_temp_valid = 1'b0;
    replay_running = 1'b0;
  endtask

  // TESTS
  // Both resets are first released while the clocks run, so that every reset synchronizer output is high
  // and then falls. A synchronized reset that starts low gives no edge, and a flop on a stopped gated
  // clock would then keep its random start value in simulation.
  task automatic power_on_reset();
    #(6 * reg_period * 1ns);
    clear_of_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(1ns);
    reset_acted = 1'b1;
    #(8 * reg_period * 1ns);
    clear_of_edges();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    note_release();
    repeat (2)
      @(posedge clk);
    checks_on = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_build();
    int waited;
    waited = 0;
    while (!build_seen) begin
      @(negedge clk);
      waited++;
      if (waited > 2 * BUILD_CYCLES)
        fail("in_ready did not rise after the core reset");
    end
  endtask

  task automatic report_sweep();
    note($sformatf("reset sweep: %0d accesses (%0d writes, %0d reads), %0d acknowledged before the reset",
                   sweep_iterations, sweep_writes, sweep_reads, sweep_acked_before));
    note($sformatf("resets applied: %0d core, %0d port", core_resets, port_resets));
  endtask

  task automatic report_ports();
    note($sformatf("register port: %0d accesses, reg_ack within %0d cycles (register), %0d (glyph)", accesses,
                   max_register_ack, max_glyph_ack));
    note($sformatf("register port: reg_ack within %0d cycles of a reset release", max_release_ack));
    note($sformatf("pixels: %0d accepted, %0d transferred, largest latency %0d cycles", accepted, departed,
                   max_latency));
  endtask

  task automatic test_workload();
    real per_cycle;
    run_case("workload");
    if (valid_cycles == 0)
      fail("workload offered no pixel");
    per_cycle = real'(valid_accepted) / real'(valid_cycles);
    note($sformatf("FIGURE pixels_per_cycle %0.6f", per_cycle));
    note($sformatf("FIGURE latency_cycles %0d", max_latency));
    note($sformatf("FIGURE cycles %0d", cycle));
    if (valid_accepted != valid_cycles)
      fail($sformatf("%0d pixels accepted in %0d cycles with in_valid high", valid_accepted, valid_cycles));
    if (max_latency > LATENCY)
      fail($sformatf("largest latency %0d cycles", max_latency));
  endtask

  task automatic test_backpressure();
    out_ready_held = 1'b0;
    backpressure = 1'b1;
    run_case("workload");
    backpressure = 1'b0;
  endtask

  // The case, then a core reset for a known configuration, and accesses at chosen start-of-frame edges
  task automatic test_tear();
    run_case("tear");
    pulse_core(RESET_PERIODS * reg_period);
    wait_build();
    @(negedge clk);
    test_accesses_at_sof();
  endtask

  task automatic test_glyph();
    run_case("glyph");
    if (max_glyph_ack == 0)
      fail("glyph case made no glyph access");
    note($sformatf("glyph access acknowledged within %0d reg_clk cycles (bound %0d)", max_glyph_ack,
                   GLYPH_ACK_BOUND));
    probe_slot_count();
    measure_glyph_wait(1'b0);
    measure_glyph_wait(1'b1);
    if (glyph_waits_timed == 0)
      fail("no glyph write was timed at its macro");
    note($sformatf("glyph write at its macro within %0d clk cycles of the core's request, %0d writes timed",
                   max_glyph_wait, glyph_waits_timed));
    note($sformatf("glyph wait bound %0d clk cycles at %0d sprite slots", glyph_wait_bound, slot_count));
    note($sformatf("FIGURE glyph_wait_cycles %0d", max_glyph_wait));
  endtask

  // Core reset: in mid-traffic during a bench write, a sweep across a read and a write, then a clean
  // reset followed at once by an access, the reset values, and a case from the start
  task automatic test_core_reset();
    string traffic_case;
    string final_case;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] follow_rdata;
    bit acked_before;
    int steps;
    if (!$value$plusargs("traffic=%s", traffic_case))
      traffic_case = "workload";
    if (!$value$plusargs("case=%s", final_case))
      final_case = "registers";

    load_case(traffic_case);
    measure_window();

    // mid-traffic
    @(negedge clk);
    fork
      replay();
      begin
        while (accepted < 200 || accept_queue.size() < 8 || !port_free_for(replay_position, 400))
          @(negedge clk);
        port_lock();
        value = test_value();
        access_under_reset(1'b1, ADDR_LIMIT, value, RESET_CORE, 2.5 * reg_period, rdata, acked_before,
                           follow_rdata, ADDR_LIMIT);
        port_unlock();
      end
      begin
        while (core_resets == 0)
          #(0.5ns);
        replay_abort = 1'b1;
      end
    join
    replay_abort = 1'b0;
    check_sweep_step(1'b1, RESET_CORE, value, rdata, acked_before, follow_rdata, 2.5 * reg_period);
    if (expect_index == 0)
      fail("no pixel compared before the core reset");
    note($sformatf("core reset in mid-traffic after %0d compared pixels", expect_index));
    write_glyph_probes();

    // sweep
    steps = int'((sweep_window_ns + reg_period) / sweep_step_ns()) + 1;
    for (int step = 0; step < steps; step++) begin
      sweep_step(1'b1, RESET_CORE, -reg_period + step * sweep_step_ns(), 1'b0);
      sweep_step(1'b0, RESET_CORE, -reg_period + step * sweep_step_ns(), 1'b0);
    end

    // clean resets, each followed at once by an access
    reset_then_access(RESET_CORE, 1'b1);
    fork
      reset_then_access(RESET_CORE, 1'b0);
      samples_across_core_reset();
    join

    wait_build();
    check_reset_values("after a core reset");
    check_glyph_probes("glyph word after core resets");
    @(negedge clk);
    run_case(final_case);
  endtask

  // Register-port reset: a sweep across a read and a write while a case streams and is compared
  task automatic test_port_reset();
    string traffic_case;
    real offset;
    int  step;
    int  steps;
    bit  write;
    logic [31:0] rdata;
    if (!$value$plusargs("case=%s", traffic_case))
      traffic_case = "workload";
    load_case(traffic_case);
    measure_window();
    steps = int'((sweep_window_ns + reg_period) / sweep_step_ns()) + 1;
    @(negedge clk);
    fork
      begin
        replay();
        drain_and_count();
        note($sformatf("case %s compared while the port was reset %0d times", traffic_case, port_resets));
        note($sformatf("longest bench sequence on the port during the case: %0d cycles", max_iteration_cycles));
        random_traffic = 1'b1;
      end
      begin
        for (step = 0; step < 2 * steps; step++) begin
          longint start_cycle;
          write = step % 2;
          offset = -reg_period + (step / 2) * sweep_step_ns();
          while (replay_running && !port_free_for(replay_position, max_iteration_cycles + 200))
            @(negedge clk);
          port_lock();
          start_cycle = cycle;
          // LIMIT is borrowed only while no apply is pending, and given back before the case goes on
          if (apply_pending) begin
            read_word(ADDR_CTRL, rdata);
            apply_pending = rdata[0];
          end
          if (apply_pending)
            sweep_step(1'b0, RESET_PORT, offset, 1'b1);
          else begin
            sweep_step(write, RESET_PORT, offset, 1'b0);
            write_word(ADDR_LIMIT, case_limit);
          end
          if (cycle - start_cycle > max_iteration_cycles)
            max_iteration_cycles = int'(cycle - start_cycle);
          port_unlock();
        end
      end
    join
    while (replay_running)
      @(negedge clk);

    // glyph writes waiting on fetches, dropped by the reset and performed again
    for (int k = 0; k < 12; k++) begin
      logic [31:0] value;
      logic [31:0] follow_rdata;
      bit acked_before;
      logic [11:0] address;
      address = (k % 2) ? ADDR_GLYPH1 + 12'(k) : ADDR_GLYPH0 + 12'(k);
      value = draw(1);
      access_under_reset(1'b1, address, value, RESET_PORT, (k - 1) * reg_period * 0.75, rdata, acked_before,
                         follow_rdata, address);
      if (follow_rdata !== value)
        fail($sformatf("glyph write of %03h across a port reset: reads %08h, expected %08h", address,
                       follow_rdata, value));
    end
    random_traffic = 1'b0;
    @(negedge clk);
    drain();
    reset_then_access(RESET_PORT, 1'b1);
    reset_then_access(RESET_PORT, 1'b0);
  endtask

  // Both resets: random state, then resets together and overlapping across a read and a write
  task automatic test_both_resets();
    string final_case;
    int steps;
    if (!$value$plusargs("case=%s", final_case))
      final_case = "registers";

    // random start state
    foreach (working_list[i]) begin
      logic [31:0] value;
      value = draw(1);
      write_word(working_list[i], value);
      check_word(working_list[i], value & field_mask(working_list[i]), 32'hFFFF_FFFF, "random register state");
    end
    for (int k = 0; k < 6; k++)
      write_word((k % 2 ? ADDR_GLYPH1 : ADDR_GLYPH0) + 12'(draw(1) % 256), draw(1));
    foreach (READ_ONLY[i]) begin
      write_word(READ_ONLY[i], draw(1));
      check_word(READ_ONLY[i], reset_value(READ_ONLY[i]), 32'hFFFF_FFFF, "after a write to a read-only address");
    end
    write_word(ADDR_CTRL, 32'h1);
    wait_build();
    out_ready_held = 1'b0;
    backpressure = 1'b1;
    random_traffic = 1'b1;
    random_sensors = 1'b1;
    repeat (3000)
      @(posedge clk);
    write_glyph_probes();
    measure_window();

    steps = int'((sweep_window_ns + reg_period) / sweep_step_ns()) + 1;
    for (int step = 0; step < 2 * steps; step++) begin
      bit write;
      real offset;
      write = step % 2;
      offset = -reg_period + (step / 2) * sweep_step_ns();
      if (step % 4 == 0)
        write_word(working_list[draw(1) % working_list.size()], draw(1));
      if (step % 16 == 0) begin
        wait_build();
        repeat (200)
          @(posedge clk);
      end
      sweep_step(write, RESET_BOTH, offset, 1'b0);
      sweep_step(write, (step % 4 < 2) ? RESET_CORE_FIRST : RESET_PORT_FIRST, offset, 1'b0);
    end

    // quiet device, clean double resets, each followed at once by an access
    random_traffic = 1'b0;
    random_sensors = 1'b0;
    backpressure = 1'b0;
    reset_then_access(RESET_BOTH, 1'b1);
    out_ready_held = 1'b1;
    reset_then_access(RESET_BOTH, 1'b0);
    wait_build();
    check_reset_values("after both resets");
    check_glyph_probes("glyph word after both resets");
    @(negedge clk);
    run_case(final_case);
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    build_register_lists();
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers", "nodes", "power_cap", "short_blank", "frame_end": run_case(test_name);
      "tear": test_tear();
      "glyph": test_glyph();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "both_resets": test_both_resets();
      default: fail({"unknown test ", test_name});
    endcase
    if (sweep_iterations != 0)
      report_sweep();
    report_ports();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
