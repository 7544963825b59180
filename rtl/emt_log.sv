// Error log, a FIFO of 16 entries with a saturating count of lost entries.
module emt_log #(
  parameter int ENTRY_W = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic [3:0]         bank_lost,    // entries lost in a bank, 0 to 15
  input  logic               pop,
  input  logic               pop_lost,     // a popped entry was not delivered

  output logic [ENTRY_W-1:0] head_entry,
  output logic [4:0]         entries,
  output logic [15:0]        lost
);

  localparam int DEPTH     = 16;
  localparam int POINTER_W = 4;

  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic                 full;
  logic                 take;
  logic                 accept;
  logic                 overflow;

  // A pop frees its entry in the same cycle, so a push into a full log is kept then.
  assign full     = (entries == 5'(DEPTH));
  assign take     = pop & (entries != 5'd0);
  assign accept   = push & (!full | take);
  assign overflow = push & !accept;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      entries <= '0;
    end else begin
      if (take)
        head <= head + 1'b1;
      if (accept)
        tail <= tail + 1'b1;
      if (accept && !take)
        entries <= entries + 5'd1;
      else if (take && !accept)
        entries <= entries - 5'd1;
    end
  end

  // STORAGE
  logic [ENTRY_W-1:0] storage [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    emt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && (tail == POINTER_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign storage[e] = value;
  end

  assign head_entry = storage[head];

  // LOST ENTRIES
  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost} + 17'(bank_lost) + 17'(overflow) + 17'(pop_lost);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lost <= '0;
    else if (lost_sum[16])
      lost <= '1;
    else
      lost <= lost_sum[15:0];
  end

endmodule
