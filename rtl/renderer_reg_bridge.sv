// Core side of the register-port crossing, one access at a time to the register file.
module renderer_reg_bridge (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        reg_rst_n,

    input  logic        front_req,
    input  logic        front_write,
    input  logic [11:0] front_addr,
    input  logic [31:0] front_wdata,
    output logic        bridge_ack,
    output logic [31:0] bridge_rdata,

    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

  // REQUEST AND PORT RESET SYNCHRONIZERS
  logic req_synced;
  logic port_running;

  renderer_sync u_req_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (front_req),
      .q     (req_synced)
  );

  renderer_sync u_port_reset_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (reg_rst_n),
      .q     (port_running)
  );

  // HANDSHAKE
  // An access is dropped without acknowledge when its request falls or the port is in
  // reset, because the front end has then cleared and will request it again.
  logic keep;
  logic start;
  logic finish;

  assign keep   = req_synced & port_running;
  assign start  = keep & ~access_valid & ~bridge_ack;
  assign finish = access_valid & access_done & keep;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      bridge_ack   <= 1'b0;
    end else begin
      access_valid <= start | (access_valid & ~access_done & keep);
      bridge_ack   <= finish | (bridge_ack & keep);
    end
  end

  // HELD WORDS
  // The front end loads its words with its request and holds them until its acknowledge,
  // so they have settled by the time the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= front_write;
      access_addr  <= front_addr;
      access_wdata <= front_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      bridge_rdata <= access_rdata;
    end
  end

endmodule
