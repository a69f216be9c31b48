// Register-port front end in the reg_clk domain, four-phase to the host and to the core.
module renderer_reg_front (
    input  logic        reg_clk,
    input  logic        port_rst_n,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        front_req,
    output logic        front_write,
    output logic [11:0] front_addr,
    output logic [31:0] front_wdata,
    input  logic        bridge_ack,
    input  logic [31:0] bridge_rdata
);

  // CORE RESET AND ACKNOWLEDGE SYNCHRONIZERS
  logic core_running;
  logic ack_synced;

  renderer_sync u_core_reset_sync (
      .clk   (reg_clk),
      .rst_n (port_rst_n),
      .d     (rst_n),
      .q     (core_running)
  );

  renderer_sync u_ack_sync (
      .clk   (reg_clk),
      .rst_n (port_rst_n),
      .d     (bridge_ack),
      .q     (ack_synced)
  );

  // HANDSHAKE
  // reg_ack stays high until the core has also returned its acknowledge low, so the host's
  // next request starts at once, and a late acknowledge of a dropped access can never
  // complete the next one.
  logic clear;
  logic start;
  logic finish;
  logic ack_level;
  logic ack_next;

  assign clear    = ~core_running;
  assign start    = reg_req & ~front_req & ~ack_level & ~ack_synced & ~clear;
  assign finish   = front_req & ack_synced & ~clear;
  assign ack_next = finish | (ack_level & (reg_req | ack_synced) & ~clear);

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      front_req <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      front_req <= start | (front_req & ~ack_synced & ~clear);
      ack_level <= ack_next;
    end
  end

  // The output flop samples the raw core reset, so reg_ack falls at the first edge of a core
  // reset and cannot rise in the cycles before the synchronizer has seen it.
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next & rst_n;
    end
  end

  // HELD WORDS
  always_ff @(posedge reg_clk) begin
    if (start) begin
      front_write <= reg_write;
      front_addr  <= reg_addr;
      front_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= bridge_rdata;
    end
  end

endmodule
