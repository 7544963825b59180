// Clock-side half of the register bridge, one register access per transfer.
module emt_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_up,   // rst_reg_n is seen high
  input  logic        scan_en,

  // from the clk_reg half
  input  logic        transfer_req,
  input  logic        transfer_we,
  input  logic [15:0] transfer_addr,
  input  logic [31:0] transfer_wdata,
  output logic        transfer_ack,
  output logic [31:0] transfer_rdata,
  output logic        transfer_abandon, // one cycle: rst_reg_n cut a transfer after its access

  // register access, one cycle
  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  // REQUEST SYNCHRONIZER
  // Not reset by rst_n, so a main reset never ends a transfer that the register side
  // is still capturing.
  logic req_seen;

  emt_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (transfer_req),
    .q   (req_seen)
  );

  // CAPTURE
  // A transfer starts only while the register side is seen out of reset, so a request
  // flop that holds any value before its reset has acted, at power-up, starts none.
  logic start;
  logic access;
  logic bus_we;
  logic capture_clk;

  assign start = req_seen & !transfer_ack & !access & rst_n & port_up;

  emt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bus_we    <= transfer_we;
    bus_addr  <= transfer_addr;
    bus_wdata <= transfer_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access <= 1'b0;
    else
      access <= start;
  end

  assign bus_write = access & bus_we;
  assign bus_read  = access & !bus_we;

  // ACKNOWLEDGE
  // The acknowledge has no reset. It falls only with the synchronized request, and it
  // never rises for an access that met a main reset, since the registers ignored it.
  always_ff @(posedge clk) begin
    transfer_ack <= req_seen & (transfer_ack | (access & rst_n));
  end

  // ABANDONED ACKNOWLEDGE
  // The acknowledge of a done access falls with the request, and the request falls
  // either because the register side took the acknowledge or because its reset
  // cleared it. When rst_reg_n is seen low while the acknowledge is up, the access
  // may never be delivered, so one pulse reports it. It can also come for a transfer
  // that the register side acknowledged just before its reset acted.
  logic abandoned;

  always_ff @(posedge clk) begin
    abandoned <= transfer_ack & (abandoned | !port_up);
  end

  assign transfer_abandon = transfer_ack & !port_up & !abandoned;

  // READ DATA HOLD
  // Not reset by rst_n, for the same reason as the request synchronizer.
  logic hold_clk;

  emt_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    transfer_rdata <= bus_we ? '0 : bus_rdata;
  end

endmodule
