// Reset synchronizers, the reset pipeline to the banks and the lookup hold-off.
module emt_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  output logic main_rst_n,   // clk domain, for the top
  output logic bank_rst_n,   // clk domain, two cycles behind main_rst_n
  output logic ready,        // lookups and maintenance may enter
  output logic port_rst_n,   // clk_reg domain
  output logic port_up       // clk domain: rst_reg_n is seen high
);

  // SYNCHRONIZERS
  emt_sync #(.WIDTH(1)) u_main_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (main_rst_n)
  );

  emt_sync #(.WIDTH(1)) u_port_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (port_rst_n)
  );

  // REGISTER PORT RESET, SEEN FROM THE MAIN DOMAIN
  // The bridge takes no request while rst_reg_n is low. At power-up the register
  // side's request flop holds any value until its own reset has acted, and the main
  // domain may leave its reset first (16 clk cycles against 4 clk_reg cycles). By the
  // time this synchronizer shows rst_reg_n high, the port's reset has held the request
  // low for at least one clk_reg cycle, and the request's own synchronizer, which is
  // as long as this one, shows it low.
  emt_sync #(.WIDTH(1)) u_port_up_sync (
    .clk (clk),
    .d   (rst_reg_n),
    .q   (port_up)
  );

  // BANK RESET PIPELINE
  // The banks enter reset two cycles after the top, so every result that the top still
  // presents was made by a bank outside reset.
  logic [1:0] bank_stage;

  always_ff @(posedge clk) begin
    bank_stage <= {bank_stage[0], main_rst_n};
  end

  assign bank_rst_n = bank_stage[1];

  // HOLD-OFF
  // Requests and table commands enter from cycle 300 after rst_n rises, cycle 0 being
  // the first cycle whose closing edge samples rst_n high. Every bank has finished its
  // clearing sweep of 256 cycles by then. The synchronizer takes two edges, the count
  // starts on the third, and the edge that closes cycle 299 sets ready.
  localparam int FIRST_CYCLE = 300;
  localparam int SYNC_STAGES = 2;
  localparam logic [8:0] LAST_COUNT = 9'(FIRST_CYCLE - SYNC_STAGES - 1);

  logic [8:0] settle_count;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      settle_count <= '0;
      ready        <= 1'b0;
    end else if (!ready) begin
      settle_count <= settle_count + 9'd1;
      ready        <= (settle_count == LAST_COUNT);
    end
  end

endmodule
