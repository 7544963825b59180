// Held error log entry of one bank, with a count of the entries lost.
module emt_bank_log
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic               lookup_event_s6,
  input  logic [1:0]         lookup_kind_s6,
  input  logic [1:0]         lookup_way_s6,
  input  logic [INDEX_W-1:0] lookup_bucket_s6,
  input  logic               rebuild_event_s6,
  input  logic [1:0]         rebuild_way_s6,
  input  logic [INDEX_W-1:0] rebuild_bucket_s6,
  input  logic [1:0]         rebuild_lost_s6,    // entries of the rebuild beyond the first
  input  logic               clear_s6,           // beat 15 collects the entry

  output logic [15:0]        entry
);

  logic               arrive;
  logic [1:0]         arrive_kind;
  logic [1:0]         arrive_way;
  logic [INDEX_W-1:0] arrive_bucket;
  logic [1:0]         kind;
  logic [1:0]         way;
  logic [INDEX_W-1:0] bucket;
  logic [3:0]         lost;

  // NEW ENTRY
  // At most one entry arrives, since a slot is either a lookup or a rebuild read.
  assign arrive        = lookup_event_s6 | rebuild_event_s6;
  assign arrive_kind   = rebuild_event_s6 ? LOG_UNCORRECTABLE : lookup_kind_s6;
  assign arrive_way    = rebuild_event_s6 ? rebuild_way_s6 : lookup_way_s6;
  assign arrive_bucket = rebuild_event_s6 ? rebuild_bucket_s6 : lookup_bucket_s6;

  // HELD ENTRY
  // A beat that collects the entry in the cycle a new one arrives keeps the
  // new one, since that entry belongs to a later slot than the beat.
  always_ff @(posedge clk) begin
    if (reset | (clear_s6 & !arrive)) begin
      kind   <= LOG_NONE;
      way    <= '0;
      bucket <= '0;
    end else if (arrive & (clear_s6 | (kind == LOG_NONE))) begin
      kind   <= arrive_kind;
      way    <= arrive_way;
      bucket <= arrive_bucket;
    end
  end

  // LOST ENTRIES
  // An entry that arrives while one is held is lost, and so are a rebuild's entries
  // beyond the first. A beat that collects the count keeps those of its own slot's
  // arrival, which belong to a later slot than the beat. The count saturates at 15.
  logic       lost_arrive;
  logic [2:0] lost_new;
  logic [4:0] lost_sum;

  assign lost_arrive = arrive & (kind != LOG_NONE) & !clear_s6;
  assign lost_new    = 3'(lost_arrive) + 3'(rebuild_event_s6 ? rebuild_lost_s6 : 2'd0);
  assign lost_sum    = 5'(clear_s6 ? 4'd0 : lost) + 5'(lost_new);

  always_ff @(posedge clk) begin
    if (reset)
      lost <= '0;
    else
      lost <= lost_sum[4] ? 4'hF : lost_sum[3:0];
  end

  assign entry = {lost, kind, bucket, way};

endmodule
