// Bank partition of the exact-match table, hardened and placed eight times.
module emt_bank
  import emt_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic [2:0]          cmd_op,
  input  logic                cmd_sel,
  input  logic [INDEX_W-1:0]  cmd_index,
  input  logic [FP_W-1:0]     cmd_fp,
  input  logic [KEY_W-1:0]    cmd_key,
  input  logic [ACTION_W-1:0] cmd_aux,

  output logic                rsp_hit,
  output logic [ACTION_W-1:0] rsp_data,
  output logic                st_parity,
  output logic                st_corrected,
  output logic                st_uncorrectable,
  output logic                st_repair,
  output logic                st_dropped
);

  logic                          reset;
  logic                          clearing;
  logic                          hold;
  logic                          cmd_lookup;
  logic                          cmd_uses_memory;
  logic                          payload_enable;
  logic                          cmd_clk;
  logic [INDEX_W-1:0]            index_s2;
  logic [FP_W-1:0]               fp_s2;
  logic [KEY_W-1:0]              key_s2;
  logic [ACTION_W-1:0]           aux_s2;
  logic                          lookup_s2;
  logic                          key_write_s2;
  logic                          row_write_s2;
  logic                          entry_read_s2;
  logic                          beat_s2;
  logic                          rebuild_s2;
  logic                          command_s2;
  logic                          free_s2;
  logic [1:0]                    way_s2;
  logic [INDEX_W-1:0]            sweep_row;
  logic                          rebuild_read_s2;
  logic                          rebuild_write_s2;
  logic [INDEX_W-1:0]            rebuild_bucket_s2;
  logic [ROW_W-1:0]              rebuild_row;
  logic                          busy;
  logic                          digest_enable;
  logic                          digest_write;
  logic [INDEX_W-1:0]            addr_s2;
  logic [ROW_W-1:0]              digest_write_data;
  logic [ROW_W-1:0]              digest_row;
  logic                          lookup_s3;
  logic                          entry_read_s3;
  logic                          rebuild_s3;
  logic [WAYS-1:0]               way_enable_s3;
  logic [WAYS-1:0]               way_write_s3;
  logic [INDEX_W-1:0]            addr_s3;
  logic                          stage3_enable;
  logic                          stage3_clk;
  logic [FP_W-1:0]               fp_s3;
  logic [KEY_W-1:0]              key_s3;
  logic [ACTION_W-1:0]           aux_s3;
  logic [WAYS-1:0]               key_enable;
  logic                          lookup_s4;
  logic                          lookup_s5;
  logic                          lookup_s6;
  logic                          entry_read_s4;
  logic                          entry_read_s5;
  logic                          entry_read_s6;
  logic                          rebuild_s4;
  logic                          rebuild_s5;
  logic                          rebuild_s6;
  logic                          stage4_clk;
  logic                          stage5_clk;
  logic                          stage6_clk;
  logic [KEY_W-1:0]              key_s4;
  logic [KEY_W-1:0]              key_s5;
  logic [KEY_W-1:0]              key_s6;
  logic [INDEX_W-1:0]            index_s4;
  logic [INDEX_W-1:0]            index_s5;
  logic [INDEX_W-1:0]            index_s6;
  logic                          parity_s6;
  logic [WAYS-1:0]               failed_s6;
  logic [DIGEST_W-1:0]           entry_digest_s5;
  logic [WAYS-1:0]               read_s5;
  logic [WAYS-1:0][WORD_W-1:0]   word_s5;
  logic [WAYS-1:0]               read_s6;
  logic [WAYS-1:0][1:0]          status_s6;
  logic [WAYS-1:0][DATA_W-1:0]   data_s6;
  logic [WAYS-1:0][KEY_W-1:0]    stored_key_s6;
  logic [WAYS-1:0]               hit_s7;
  logic [WAYS-1:0][ACTION_W-1:0] action_s7;
  logic                          held;
  logic                          request_s6;
  logic                          lookup_event_s6;
  logic [1:0]                    lookup_kind_s6;
  logic [1:0]                    lookup_way_s6;
  logic                          rebuild_event_s6;
  logic [1:0]                    rebuild_way_s6;
  logic [1:0]                    rebuild_lost_s6;
  logic [INDEX_W-1:0]            active_bucket;
  logic                          clear_s6;
  logic [15:0]                   log_entry;
  logic                          beat_s7;
  logic [15:0]                   beat_data_s7;
  logic                          parity_s7;
  logic                          corrected_s7;
  logic                          uncorrectable_s7;
  logic                          repair_s7;
  logic                          dropped_s7;

  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Decode the operation ahead of its flops to keep the decode off the path
  // from stage 2 to the digest memory pins.
  assign cmd_lookup      = (cmd_op == OP_LOOKUP);
  assign cmd_uses_memory = cmd_lookup | (cmd_sel & ((cmd_op == OP_KEY_WRITE) | (cmd_op == OP_ROW_WRITE) |
                                                    (cmd_op == OP_ENTRY_READ) | (cmd_op == OP_REBUILD)));

  always_ff @(posedge clk) begin
    if (hold) begin
      lookup_s2     <= 1'b0;
      key_write_s2  <= 1'b0;
      row_write_s2  <= 1'b0;
      entry_read_s2 <= 1'b0;
      beat_s2       <= 1'b0;
      rebuild_s2    <= 1'b0;
      free_s2       <= 1'b0;
    end else begin
      lookup_s2     <= cmd_lookup;
      key_write_s2  <= cmd_sel & (cmd_op == OP_KEY_WRITE);
      row_write_s2  <= cmd_sel & (cmd_op == OP_ROW_WRITE);
      entry_read_s2 <= cmd_sel & (cmd_op == OP_ENTRY_READ);
      beat_s2       <= cmd_sel & (cmd_op == OP_BEAT);
      rebuild_s2    <= cmd_sel & (cmd_op == OP_REBUILD);
      free_s2       <= !cmd_uses_memory;
    end
  end

  // Gate only the payload. A gated operation flag would repeat the last
  // operation in every idle cycle.
  assign payload_enable = cmd_uses_memory | (cmd_sel & (cmd_op == OP_BEAT));

  emt_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    index_s2 <= cmd_index;
    fp_s2    <= cmd_fp;
    key_s2   <= cmd_key;
    aux_s2   <= cmd_aux;
  end

  assign command_s2 = rebuild_s2 | (key_write_s2 & fp_s2[10]);
  assign way_s2     = fp_s2[9:8];

  // CLEARING SWEEP
  // The sweep runs in the 256 cycles after the pin reset ends, with the row
  // counter reset to 0, so a four-state simulation from power-up sees known
  // addresses. The whole bank is held as in reset until it is done.
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      sweep_row <= '0;
    end else if (clearing) begin
      clearing  <= (sweep_row != 8'hFF);
      sweep_row <= sweep_row + 8'd1;
    end
  end

  assign hold = reset | clearing;

  // DIGEST MEMORY, EDGE 3
  assign digest_enable = hold | lookup_s2 | row_write_s2 | entry_read_s2 | rebuild_read_s2 | rebuild_write_s2;
  assign digest_write  = hold | row_write_s2 | rebuild_write_s2;

  always_comb begin
    if (hold)
      addr_s2 = sweep_row;
    else if (rebuild_read_s2 | rebuild_write_s2)
      addr_s2 = rebuild_bucket_s2;
    else
      addr_s2 = index_s2;
  end

  always_comb begin
    if (hold)
      digest_write_data = '0;
    else if (row_write_s2)
      digest_write_data = key_s2[ROW_W-1:0];
    else
      digest_write_data = rebuild_row;
  end

  emt_sram_256x64 u_digest (
    .clk        (clk),
    .enable     (digest_enable),
    .write      (digest_write),
    .addr       (addr_s2),
    .write_data (digest_write_data),
    .read_data  (digest_row)
  );

  // STAGE 3 CONTROL
  // Register here everything the key memories need at edge 4 that does not
  // depend on the digest row. The way enables reset to the clearing sweep's
  // write of every way.
  always_ff @(posedge clk) begin
    if (hold) begin
      lookup_s3     <= 1'b0;
      entry_read_s3 <= 1'b0;
      rebuild_s3    <= 1'b0;
      way_enable_s3 <= '1;
      way_write_s3  <= '1;
    end else begin
      lookup_s3     <= lookup_s2;
      entry_read_s3 <= entry_read_s2;
      rebuild_s3    <= rebuild_read_s2;
      for (int w = 0; w < WAYS; w++) begin
        way_enable_s3[w] <= rebuild_read_s2 | ((key_write_s2 | entry_read_s2) & (way_s2 == 2'(w)));
        way_write_s3[w]  <= key_write_s2 & (way_s2 == 2'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    addr_s3 <= addr_s2;
  end

  // These load zero while the bank is held because the sweep writes the zero word.
  assign stage3_enable = hold | lookup_s2 | key_write_s2;

  emt_clock_gate u_key3_gate (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (hold) begin
      fp_s3  <= '0;
      key_s3 <= '0;
      aux_s3 <= '0;
    end else begin
      fp_s3  <= fp_s2;
      key_s3 <= key_s2;
      aux_s3 <= aux_s2;
    end
  end

  // DIGEST CHECK, EDGE 3 TO 4
  emt_digest #(
    .WAYS (WAYS)
  ) u_match (
    .clk             (clk),
    .reset           (hold),
    .row             (digest_row),
    .lookup_s3       (lookup_s3),
    .fp_s3           (fp_s3),
    .entry_read_s3   (entry_read_s3),
    .way_enable_s3   (way_enable_s3),
    .key_enable      (key_enable),
    .parity_s6       (parity_s6),
    .failed_s6       (failed_s6),
    .entry_digest_s5 (entry_digest_s5)
  );

  // OPERATION PIPELINE
  always_ff @(posedge clk) begin
    if (hold) begin
      lookup_s4     <= 1'b0;
      lookup_s5     <= 1'b0;
      lookup_s6     <= 1'b0;
      entry_read_s4 <= 1'b0;
      entry_read_s5 <= 1'b0;
      entry_read_s6 <= 1'b0;
      rebuild_s4    <= 1'b0;
      rebuild_s5    <= 1'b0;
      rebuild_s6    <= 1'b0;
    end else begin
      lookup_s4     <= lookup_s3;
      lookup_s5     <= lookup_s4;
      lookup_s6     <= lookup_s5;
      entry_read_s4 <= entry_read_s3;
      entry_read_s5 <= entry_read_s4;
      entry_read_s6 <= entry_read_s5;
      rebuild_s4    <= rebuild_s3;
      rebuild_s5    <= rebuild_s4;
      rebuild_s6    <= rebuild_s5;
    end
  end

  // LOOKUP KEY PIPELINE
  emt_clock_gate u_key4_gate (
    .clk         (clk),
    .enable      (lookup_s3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  emt_clock_gate u_key5_gate (
    .clk         (clk),
    .enable      (lookup_s4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  emt_clock_gate u_key6_gate (
    .clk         (clk),
    .enable      (lookup_s5),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage4_clk) begin
    key_s4   <= key_s3;
    index_s4 <= addr_s3;
  end

  always_ff @(posedge stage5_clk) begin
    key_s5   <= key_s4;
    index_s5 <= index_s4;
  end

  always_ff @(posedge stage6_clk) begin
    key_s6   <= key_s5;
    index_s6 <= index_s5;
  end

  // KEY STAGE
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    emt_keyway u_keyway (
      .clk        (clk),
      .reset      (hold),
      .scan_en    (scan_en),
      .enable     (key_enable[w]),
      .write      (way_write_s3[w]),
      .addr       (addr_s3),
      .write_data ({fp_s3[CHECK_W-1:0], key_s3, aux_s3}),
      .lookup_s6  (lookup_s6),
      .key_s6     (key_s6),
      .read_s5    (read_s5[w]),
      .word_s5    (word_s5[w]),
      .read_s6    (read_s6[w]),
      .status_s6  (status_s6[w]),
      .data_s6    (data_s6[w]),
      .hit_s7     (hit_s7[w]),
      .action_s7  (action_s7[w])
    );

    assign stored_key_s6[w] = data_s6[w][DATA_W-1:ACTION_W];
  end

  // REPAIR AND WRITE UNIT
  emt_repair #(
    .WAYS (WAYS)
  ) u_repair (
    .clk              (clk),
    .reset            (hold),
    .scan_en          (scan_en),
    .free_s2          (free_s2),
    .command_s2       (command_s2),
    .index_s2         (index_s2),
    .read_s2          (rebuild_read_s2),
    .write_s2         (rebuild_write_s2),
    .bucket_s2        (rebuild_bucket_s2),
    .row              (rebuild_row),
    .busy             (busy),
    .request_s6       (request_s6),
    .request_index_s6 (index_s6),
    .held             (held),
    .rebuild_s6       (rebuild_s6),
    .key_s6           (stored_key_s6),
    .status_s6        (status_s6),
    .failed_s6        (failed_s6),
    .event_s6         (rebuild_event_s6),
    .event_way_s6     (rebuild_way_s6),
    .event_lost_s6    (rebuild_lost_s6),
    .active_bucket    (active_bucket)
  );

  // LOOKUP STATUS
  emt_bank_status #(
    .WAYS (WAYS)
  ) u_status (
    .clk              (clk),
    .reset            (hold),
    .lookup_s6        (lookup_s6),
    .parity_s6        (parity_s6),
    .read_s6          (read_s6),
    .status_s6        (status_s6),
    .failed_s6        (failed_s6),
    .held             (held),
    .request_s6       (request_s6),
    .event_s6         (lookup_event_s6),
    .event_kind_s6    (lookup_kind_s6),
    .event_way_s6     (lookup_way_s6),
    .parity_s7        (parity_s7),
    .corrected_s7     (corrected_s7),
    .uncorrectable_s7 (uncorrectable_s7),
    .repair_s7        (repair_s7),
    .dropped_s7       (dropped_s7)
  );

  // ERROR LOG ENTRY
  emt_bank_log u_log (
    .clk               (clk),
    .reset             (hold),
    .lookup_event_s6   (lookup_event_s6),
    .lookup_kind_s6    (lookup_kind_s6),
    .lookup_way_s6     (lookup_way_s6),
    .lookup_bucket_s6  (index_s6),
    .rebuild_event_s6  (rebuild_event_s6),
    .rebuild_way_s6    (rebuild_way_s6),
    .rebuild_bucket_s6 (active_bucket),
    .rebuild_lost_s6   (rebuild_lost_s6),
    .clear_s6          (clear_s6),
    .entry             (log_entry)
  );

  // BEATS
  emt_bank_beat #(
    .WAYS (WAYS)
  ) u_beat (
    .clk             (clk),
    .reset           (hold),
    .scan_en         (scan_en),
    .beat_s2         (beat_s2),
    .number_s2       (fp_s2[3:0]),
    .busy            (busy),
    .entry_read_s5   (entry_read_s5),
    .read_s5         (read_s5),
    .word_s5         (word_s5),
    .entry_digest_s5 (entry_digest_s5),
    .entry_read_s6   (entry_read_s6),
    .read_s6         (read_s6),
    .status_s6       (status_s6),
    .log_entry       (log_entry),
    .clear_s6        (clear_s6),
    .beat_s7         (beat_s7),
    .data_s7         (beat_data_s7)
  );

  // RESULT, EDGE 8
  emt_bank_result #(
    .WAYS (WAYS)
  ) u_result (
    .clk              (clk),
    .reset            (hold),
    .hit_s7           (hit_s7),
    .action_s7        (action_s7),
    .beat_s7          (beat_s7),
    .beat_data_s7     (beat_data_s7),
    .parity_s7        (parity_s7),
    .corrected_s7     (corrected_s7),
    .uncorrectable_s7 (uncorrectable_s7),
    .repair_s7        (repair_s7),
    .dropped_s7       (dropped_s7),
    .rsp_hit          (rsp_hit),
    .rsp_data         (rsp_data),
    .st_parity        (st_parity),
    .st_corrected     (st_corrected),
    .st_uncorrectable (st_uncorrectable),
    .st_repair        (st_repair),
    .st_dropped       (st_dropped)
  );

endmodule
