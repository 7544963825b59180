// Repair and write unit: rebuilds digest rows from their key words.
module emt_repair
  import emt_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // slot and command at stage 2
  input  logic                         free_s2,
  input  logic                         command_s2,      // rebuild requested by a table command
  input  logic [INDEX_W-1:0]           index_s2,
  output logic                         read_s2,         // this slot reads the row to rebuild
  output logic                         write_s2,        // this slot writes the rebuilt row
  output logic [INDEX_W-1:0]           bucket_s2,
  output logic [ROW_W-1:0]             row,
  output logic                         busy,

  // lookup repair request at stage 6
  input  logic                         request_s6,
  input  logic [INDEX_W-1:0]           request_index_s6,
  output logic                         held,

  // rebuild read at stage 6
  input  logic                         rebuild_s6,
  input  logic [WAYS-1:0][KEY_W-1:0]   key_s6,
  input  logic [WAYS-1:0][1:0]         status_s6,
  input  logic [WAYS-1:0]              failed_s6,
  output logic                         event_s6,
  output logic [1:0]                   event_way_s6,
  output logic [1:0]                   event_lost_s6,   // further newly failed ways, 0 to 3
  output logic [INDEX_W-1:0]           active_bucket
);

  logic                          command_wait;
  logic [INDEX_W-1:0]            command_bucket;
  logic                          repair_wait;
  logic [INDEX_W-1:0]            repair_bucket;
  logic                          active;
  logic                          active_command;
  logic                          ready;
  logic                          accept;
  logic [WAYS-1:0][DIGEST_W-1:0] digest;
  logic [WAYS-1:0]               newly_failed;
  logic                          row_clk;
  logic [WAYS-1:0][DIGEST_W-1:0] row_q;

  // SLOT USE
  // Run one operation at a time, and start a waiting command ahead of a
  // waiting repair to bound the wait of a register command.
  assign read_s2   = free_s2 & !active & (command_wait | repair_wait);
  assign write_s2  = free_s2 & ready;
  assign bucket_s2 = active ? active_bucket : (command_wait ? command_bucket : repair_bucket);
  assign busy      = command_wait | (active & active_command);
  assign held      = repair_wait | (active & !active_command);
  assign accept    = request_s6 & !held;

  // QUEUES
  always_ff @(posedge clk) begin
    if (reset)
      command_wait <= 1'b0;
    else if (command_s2)
      command_wait <= 1'b1;
    else if (read_s2)
      command_wait <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (command_s2)
      command_bucket <= index_s2;
  end

  always_ff @(posedge clk) begin
    if (reset)
      repair_wait <= 1'b0;
    else if (accept)
      repair_wait <= 1'b1;
    else if (read_s2 & !command_wait)
      repair_wait <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept)
      repair_bucket <= request_index_s6;
  end

  // ACTIVE OPERATION
  always_ff @(posedge clk) begin
    if (reset) begin
      active         <= 1'b0;
      active_command <= 1'b0;
      ready          <= 1'b0;
    end else begin
      if (read_s2) begin
        active         <= 1'b1;
        active_command <= command_wait;
      end else if (write_s2) begin
        active <= 1'b0;
      end
      if (rebuild_s6)
        ready <= 1'b1;
      else if (write_s2)
        ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_s2)
      active_bucket <= bucket_s2;
  end

  // ROW REBUILD
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (status_s6[w] == ECC_FAILED)
        digest[w] = DIGEST_FAILED;
      else if (key_s6[w] == '0)
        digest[w] = '0;
      else
        digest[w] = make_digest(1'b1, fingerprint(key_s6[w]));
    end
  end

  emt_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rebuild_s6),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= digest;
  end

  assign row = ROW_W'(row_q);

  // UNCORRECTABLE EVENT
  // A way already written FFFF was logged by an earlier rebuild. A rebuild that finds
  // several newly failed ways logs the lowest, and the others count as lost entries.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      newly_failed[w] = (status_s6[w] == ECC_FAILED) & !failed_s6[w];
    end
  end

  assign event_s6 = rebuild_s6 & (|newly_failed);

  always_comb begin
    event_way_s6 = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (newly_failed[w])
        event_way_s6 = 2'(w);
    end
  end

  logic [2:0] failed_count;

  always_comb begin
    failed_count = '0;
    for (int w = 0; w < WAYS; w++)
      failed_count = failed_count + 3'(newly_failed[w]);
  end

  assign event_lost_s6 = event_s6 ? 2'(failed_count - 3'd1) : 2'd0;

endmodule
