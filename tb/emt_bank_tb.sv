`timescale 1ns / 1ps

module emt_bank_tb;
  import emt_ref::*;

  // BANK OPERATIONS
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_KEY_WRITE = 3'd2;
  localparam logic [2:0] OP_ROW_WRITE = 3'd3;
  localparam logic [2:0] OP_ENTRY_READ = 3'd4;
  localparam logic [2:0] OP_BEAT = 3'd5;
  localparam logic [2:0] OP_REBUILD = 3'd6;
  localparam logic [2:0] OP_UNUSED = 3'd7;

  // BEATS
  localparam int BEAT_DIGEST = 8;
  localparam int BEAT_STATUS = 9;
  localparam int BEAT_BUSY = 14;
  localparam int BEAT_EVENT = 15;

  // TIMING
  localparam int LATENCY = 7;              // presented, registered at the pins, then 6 cycles
  localparam int RESET_CYCLES = 16;        // rst_n minimum
  localparam int FIRST_COMMAND = 257;      // the 258th cycle, counting the one in which rst_n is first seen high
  localparam int RING = 16;

  // The bank states slot order for beats only, so the bench keeps a lookup and a write
  // of the same bucket this many cycles apart. A queued repair has no stated bound, and
  // the bench takes it as written after SETTLE_CYCLES free slots.
  localparam int GUARD_CYCLES = 8;
  localparam int SETTLE_CYCLES = 128;

  // TRAFFIC
  localparam int FOCUS = 8;                // buckets that most operations use
  localparam int POOL = 6;                 // keys of each focus bucket

  // PORTS
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [2:0] cmd_op;
  logic cmd_sel;
  logic [7:0] cmd_index;
  logic [13:0] cmd_fp;
  logic [103:0] cmd_key;
  logic [15:0] cmd_aux;
  logic rsp_hit;
  logic [15:0] rsp_data;
  logic st_parity;
  logic st_corrected;
  logic st_uncorrectable;
  logic st_repair;
  logic st_dropped;

  emt_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_op(cmd_op),
    .cmd_sel(cmd_sel),
    .cmd_index(cmd_index),
    .cmd_fp(cmd_fp),
    .cmd_key(cmd_key),
    .cmd_aux(cmd_aux),
    .rsp_hit(rsp_hit),
    .rsp_data(rsp_data),
    .st_parity(st_parity),
    .st_corrected(st_corrected),
    .st_uncorrectable(st_uncorrectable),
    .st_repair(st_repair),
    .st_dropped(st_dropped)
  );

  // EXPECTED OUTPUTS
  // Outputs as one vector: {rsp_hit, rsp_data, st_parity, st_corrected, st_uncorrectable, st_repair, st_dropped}.
  typedef enum int {EXPECT_UNKNOWN, EXPECT_ZERO, EXPECT_EXACT, EXPECT_EXACT_OR_ZERO} expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    logic [21:0] value;
    logic [21:0] care;
    string what;
    longint presented;
    bit held;                              // presented in reset or in the clearing sweep
    bit busy_probe;                        // beat 14 that may see the command rebuild written
    int rebuild_number;
  } expect_t;
  expect_t expected [RING];

  // RUN STATE
  string test_name;
  int seed;
  real clk_period_ns;
  int errors;
  string first_error;
  longint cycle;
  bit reset_low;                           // rst_n driven low in this cycle
  bit reset_driven;                        // outputs are judged from the first reset on
  int since_release;                       // cycles since rst_n was first seen high, -1 in reset
  int resets;
  longint zero_checks;
  longint zero_checks_held;                // in reset or in the clearing sweep
  longint lookups_checked;
  longint hits_checked;
  longint beats_checked;
  longint ignored_commands;
  longint results_cut;
  longint busy_seen;
  longint status_seen [5];                 // parity, corrected, uncorrectable, repair, dropped

  // BANK MODEL
  // Bank 0 of the reference table stands for this bank.
  emt_table table_model;
  logic [127:0] kept_word;
  logic [15:0] kept_digest;
  logic [1:0] kept_status;
  bit log_held;
  logic [1:0] log_kind;
  logic [7:0] log_bucket;
  logic [1:0] log_way;
  logic [3:0] log_lost;
  bit rebuild_pending;
  logic [7:0] rebuild_bucket;
  int rebuild_free;                        // free slots since the command rebuild
  int rebuild_number;
  bit repair_held;
  logic [7:0] repair_bucket;
  longint last_write [256];
  longint last_lookup [256];

  // TRAFFIC POOLS
  logic [7:0] focus_bucket [FOCUS];
  logic [103:0] pool_key [FOCUS][POOL];

  // RUN CONTROL
  function automatic void report_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("resets %0d, zero cycles %0d (%0d in reset or sweep), lookups %0d (%0d hits), beats %0d, ignored commands %0d",
             resets, zero_checks, zero_checks_held, lookups_checked, hits_checked, beats_checked, ignored_commands);
    $display("results cut by a reset %0d, busy beats %0d", results_cut, busy_seen);
    $display("expected status: parity %0d, corrected %0d, uncorrectable %0d, repair %0d, dropped %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4]);
    if (errors == 0 && (zero_checks_held == 0 || lookups_checked == 0 || beats_checked == 0))
      report_error("bench: a class of checks was never reached");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // RANDOM FIELDS
  function automatic logic [103:0] random_key();
    return 104'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  function automatic logic [13:0] random_fp();
    logic [13:0] fp;
    fp = 14'($urandom);
    return (fp == WILDCARD) ? 14'h0000 : fp;
  endfunction

  function automatic logic [7:0] pick_bucket();
    if ($urandom_range(9) < 9)
      return focus_bucket[$urandom_range(FOCUS - 1)];
    return 8'($urandom);
  endfunction

  function automatic int focus_of_first(logic [7:0] bucket, int count);
    for (int i = 0; i < count; i++)
      if (focus_bucket[i] == bucket)
        return i;
    return -1;
  endfunction

  function automatic int focus_of(logic [7:0] bucket);
    return focus_of_first(bucket, FOCUS);
  endfunction

  // Distinct buckets, with the first and the last row among them.
  function automatic void new_pools();
    logic [7:0] bucket;
    focus_bucket[0] = 8'h00;
    focus_bucket[1] = 8'hFF;
    for (int i = 2; i < FOCUS; i++) begin
      do
        bucket = 8'($urandom);
      while (focus_of_first(bucket, i) >= 0);
      focus_bucket[i] = bucket;
    end
    for (int i = 0; i < FOCUS; i++)
      for (int j = 0; j < POOL; j++)
        pool_key[i][j] = random_key();
  endfunction

  // MODEL STATE
  function automatic void clear_model();
    table_model.clear();
    kept_word = '0;
    kept_digest = '0;
    kept_status = '0;
    log_held = 1'b0;
    log_kind = '0;
    log_bucket = '0;
    log_way = '0;
    log_lost = '0;
    rebuild_pending = 1'b0;
    rebuild_bucket = '0;
    rebuild_free = 0;
    repair_held = 1'b0;
    repair_bucket = '0;
    for (int i = 0; i < 256; i++) begin
      last_write[i] = -1000;
      last_lookup[i] = -1000;
    end
  endfunction

  function automatic void log_arrive(logic [1:0] kind, logic [7:0] bucket, logic [1:0] way);
    if (log_held) begin
      if (log_lost != 4'hF)
        log_lost++;
      return;
    end
    log_held = 1'b1;
    log_kind = kind;
    log_bucket = bucket;
    log_way = way;
  endfunction

  function automatic void write_rebuilt_row(logic [7:0] bucket);
    logic [3:0] logged_ways;
    table_model.rows[0][bucket] = table_model.rebuild(0, bucket, logged_ways);
    for (int way = 0; way < WAYS; way++)
      if (logged_ways[way])
        log_arrive(KIND_UNCORRECTABLE, bucket, 2'(way));
    last_write[bucket] = cycle;
  endfunction

  function automatic bit rebuild_logs(logic [7:0] bucket);
    logic [3:0] logged_ways;
    void'(table_model.rebuild(0, bucket, logged_ways));
    return logged_ways != '0;
  endfunction

  function automatic bank_result_t lookup_result(logic [7:0] bucket, logic [103:0] key, logic [13:0] fp);
    return emt_table::evaluate(table_model.words[0][bucket], table_model.rows[0][bucket], key, fp);
  endfunction

  function automatic logic [15:0] beat_data(int number);
    if (number < 8)
      return kept_word[16*number +: 16];
    if (number == BEAT_DIGEST)
      return kept_digest;
    if (number == BEAT_STATUS)
      return {14'h0000, kept_status};
    if (number == BEAT_BUSY)
      return {15'h0000, rebuild_pending};
    if (number == BEAT_EVENT)
      return log_held ? {log_lost, log_kind, log_bucket, log_way} : 16'h0000;
    return 16'h0000;
  endfunction

  function automatic bit free_slot(logic [2:0] op, logic sel);
    return op == OP_IDLE || op == OP_UNUSED || (op != OP_LOOKUP && !sel) || op == OP_BEAT;
  endfunction

  // One accepted command applied to the model, in slot order, with the outputs it must give.
  function automatic expect_t apply_command(logic [2:0] op, logic sel, logic [7:0] index, logic [13:0] fp,
                                            logic [103:0] key, logic [15:0] aux);
    expect_t entry;
    bank_result_t result;
    logic [1:0] way;
    int number;
    entry.kind = EXPECT_ZERO;
    entry.value = '0;
    entry.care = '1;
    entry.what = $sformatf("op %0d", op);
    entry.held = 1'b0;
    entry.busy_probe = 1'b0;
    entry.rebuild_number = 0;
    way = fp[9:8];

    if (op == OP_LOOKUP) begin
      result = lookup_result(index, key, fp);
      entry.kind = EXPECT_EXACT;
      entry.what = $sformatf("lookup of bucket %h", index);
      entry.value = {result.hit, result.hit ? result.action : 16'h0000, result.parity, result.corrected,
                     result.uncorrectable, result.repair && !repair_held, result.repair && repair_held};
      if (result.repair && !repair_held) begin
        repair_held = 1'b1;
        repair_bucket = index;
      end
      if (result.parity)
        log_arrive(KIND_PARITY, index, 2'd0);
      else if (result.log_corrected)
        log_arrive(KIND_CORRECTED, index, result.corrected_way);
      for (int i = 0; i < 5; i++)
        if (entry.value[4-i])
          status_seen[i]++;
      last_lookup[index] = cycle;
      lookups_checked++;
      if (result.hit)
        hits_checked++;
    end
    else if (free_slot(op, sel)) begin
      if (rebuild_pending)
        rebuild_free++;
      if (op == OP_BEAT && sel) begin
        number = int'(fp[3:0]);
        entry.kind = EXPECT_EXACT;
        entry.what = $sformatf("beat %0d", number);
        entry.value = {1'b1, beat_data(number), 5'b00000};
        // A command rebuild needs a read and a later write slot, both free, after its command.
        if (number == BEAT_BUSY && rebuild_pending && rebuild_free > 2) begin
          entry.care[5] = 1'b0;
          entry.busy_probe = 1'b1;
          entry.rebuild_number = rebuild_number;
        end
        if (number == BEAT_BUSY && rebuild_pending)
          busy_seen++;
        if (number == BEAT_EVENT) begin
          log_held = 1'b0;
          log_lost = '0;
        end
        beats_checked++;
      end
    end
    else if (op == OP_KEY_WRITE) begin
      table_model.words[0][index][way] = {fp[7:0], key, aux};
      last_write[index] = cycle;
      if (fp[10]) begin
        rebuild_pending = 1'b1;
        rebuild_bucket = index;
        rebuild_free = 0;
        rebuild_number++;
      end
    end
    else if (op == OP_ROW_WRITE) begin
      table_model.rows[0][index] = key[63:0];
      last_write[index] = cycle;
    end
    else if (op == OP_ENTRY_READ) begin
      kept_word = table_model.words[0][index][way];
      kept_digest = table_model.rows[0][index][16*way +: 16];
      kept_status = emt_code::decode(kept_word).status;
    end
    else if (op == OP_REBUILD) begin
      rebuild_pending = 1'b1;
      rebuild_bucket = index;
      rebuild_free = 0;
      rebuild_number++;
      last_write[index] = cycle;
    end
    return entry;
  endfunction

  // CYCLE
  task automatic check_outputs();
    expect_t entry;
    logic [21:0] seen;
    entry = expected[cycle % RING];
    seen = {rsp_hit, rsp_data, st_parity, st_corrected, st_uncorrectable, st_repair, st_dropped};
    case (entry.kind)
      EXPECT_ZERO: begin
        zero_checks++;
        if (entry.held)
          zero_checks_held++;
        if (seen !== '0)
          report_error($sformatf("outputs %h, not zero, for %s presented in cycle %0d", seen, entry.what,
                                 entry.presented));
      end
      EXPECT_EXACT: begin
        if ((seen & entry.care) !== (entry.value & entry.care))
          report_error($sformatf("outputs %h, expected %h (mask %h), for %s presented in cycle %0d", seen,
                                 entry.value, entry.care, entry.what, entry.presented));
        if (entry.busy_probe && !seen[5] && rebuild_pending && entry.rebuild_number == rebuild_number) begin
          rebuild_pending = 1'b0;
          write_rebuilt_row(rebuild_bucket);
        end
      end
      EXPECT_EXACT_OR_ZERO: begin
        if (seen == '0)
          results_cut++;
        else if ((seen & entry.care) !== (entry.value & entry.care))
          report_error($sformatf("outputs %h, expected %h or zero, for %s presented in cycle %0d before a reset",
                                 seen, entry.value, entry.what, entry.presented));
      end
      default: ;
    endcase
  endtask

  // Presents one command for one cycle. Every command before the 258th cycle after the
  // release of rst_n is ignored and must give zeros.
  task automatic drive(logic [2:0] op, logic sel, logic [7:0] index, logic [13:0] fp, logic [103:0] key,
                       logic [15:0] aux);
    expect_t entry;
    rst_n = !reset_low;
    cmd_op = op;
    cmd_sel = sel;
    cmd_index = index;
    cmd_fp = fp;
    cmd_key = key;
    cmd_aux = aux;

    if (reset_low) begin
      if (since_release >= 0 || !reset_driven) begin
        // results in flight may be cut by the reset, but never changed
        for (int i = 1; i < LATENCY; i++)
          if (expected[(cycle + i) % RING].kind == EXPECT_EXACT)
            expected[(cycle + i) % RING].kind = EXPECT_EXACT_OR_ZERO;
        clear_model();
        resets++;
      end
      since_release = -1;
      reset_driven = 1'b1;
    end
    else if (since_release >= 0 || reset_driven)
      since_release++;

    entry.kind = EXPECT_ZERO;
    entry.value = '0;
    entry.care = '1;
    entry.what = $sformatf("op %0d in reset or sweep", op);
    entry.held = 1'b1;
    entry.busy_probe = 1'b0;
    entry.rebuild_number = 0;
    if (!reset_driven)
      entry.kind = EXPECT_UNKNOWN;
    else if (since_release >= FIRST_COMMAND)
      entry = apply_command(op, sel, index, fp, key, aux);
    else if (op != OP_IDLE && op != OP_UNUSED)
      ignored_commands++;
    entry.presented = cycle;
    expected[(cycle + LATENCY) % RING] = entry;

    @(negedge clk);
    check_outputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      drive(OP_IDLE, 1'b0, 8'($urandom), 14'($urandom), random_key(), 16'($urandom));
  endtask

  // Any command with any fields, as the bank may see while it is held.
  task automatic any_command();
    logic [2:0] op;
    op = 3'($urandom);
    drive(op, $urandom_range(3) != 0, pick_bucket(), 14'($urandom), random_key(), 16'($urandom));
  endtask

  task automatic beat(int number);
    drive(OP_BEAT, 1'b1, 8'($urandom), {10'($urandom), 4'(number)}, random_key(), 16'($urandom));
  endtask

  // RESET
  // rst_n low for a length from the minimum up, with commands of every kind, then the sweep
  // with commands that would change the table, and a beat in the first cycle that is accepted.
  task automatic reset_bank(int length, bit restart_in_sweep);
    int restart_at;
    reset_low = 1'b1;
    repeat (length)
      any_command();
    reset_low = 1'b0;
    restart_at = restart_in_sweep ? $urandom_range(1, FIRST_COMMAND - 1) : FIRST_COMMAND + 1;
    while (since_release < FIRST_COMMAND - 1) begin
      if (since_release + 1 == restart_at) begin
        reset_low = 1'b1;
        repeat (RESET_CYCLES + $urandom_range(4))
          any_command();
        reset_low = 1'b0;
        restart_at = FIRST_COMMAND + 1;
      end
      else
        any_command();
    end
    beat($urandom_range(15));
  endtask

  function automatic int reset_length();
    int draw;
    draw = $urandom_range(9);
    if (draw < 5)
      return RESET_CYCLES;
    if (draw < 9)
      return RESET_CYCLES + $urandom_range(40);
    return 200;
  endfunction

  // TRAFFIC
  // Clean, corrected, uncorrectable, empty or arbitrary words.
  function automatic logic [127:0] traffic_word(int focus);
    logic [127:0] word;
    logic [103:0] key;
    int draw;
    int flip;
    key = (focus >= 0) ? pool_key[focus][$urandom_range(POOL - 1)] : random_key();
    word = emt_code::make_word(key, 16'($urandom));
    draw = $urandom_range(99);
    if (draw < 60)
      return word;
    if (draw < 74) begin
      word ^= 128'(1) << $urandom_range(127);
      return word;
    end
    if (draw < 84) begin
      flip = $urandom_range(127);
      word ^= 128'(1) << flip;
      word ^= 128'(1) << ((flip + 1 + $urandom_range(126)) % 128);
      return word;
    end
    if (draw < 94)
      return '0;
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A digest for each way with good parity: matching the stored key, empty, wildcard or other.
  function automatic logic [63:0] traffic_row(logic [7:0] bucket);
    logic [63:0] row;
    logic [13:0] fp;
    int draw;
    for (int way = 0; way < WAYS; way++) begin
      draw = $urandom_range(9);
      if (draw < 5)
        row[16*way +: 16] = emt_code::rebuilt_digest(table_model.words[0][bucket][way]);
      else if (draw < 6)
        row[16*way +: 16] = 16'h0000;
      else if (draw < 7)
        row[16*way +: 16] = WILDCARD_DIGEST;
      else if (draw < 8) begin
        fp = 14'($urandom);
        row[16*way +: 16] = {^fp, 1'b0, fp};
      end
      else
        row[16*way +: 16] = emt_code::digest(random_fp());
    end
    return row;
  endfunction

  function automatic bit may_write(logic [7:0] bucket);
    return cycle - last_lookup[bucket] > GUARD_CYCLES && !(rebuild_pending && rebuild_bucket == bucket)
           && !(repair_held && repair_bucket == bucket);
  endfunction

  function automatic bit may_look_up(logic [7:0] bucket);
    return cycle - last_write[bucket] > GUARD_CYCLES && !(rebuild_pending && rebuild_bucket == bucket)
           && !(repair_held && repair_bucket == bucket);
  endfunction

  // A lookup that queues no repair, so the table stays as the model has it.
  task automatic random_lookup();
    logic [7:0] bucket;
    logic [103:0] key;
    logic [13:0] fp;
    int draw;
    int focus;
    for (int attempt = 0; attempt < 4; attempt++) begin
      bucket = pick_bucket();
      focus = focus_of(bucket);
      draw = $urandom_range(99);
      if (draw < 60)
        key = emt_code::decode(table_model.words[0][bucket][$urandom_range(WAYS - 1)]).data[119:16];
      else if (draw < 75 && focus >= 0)
        key = pool_key[focus][$urandom_range(POOL - 1)];
      else if (draw < 82)
        key = '0;
      else
        key = random_key();
      draw = $urandom_range(99);
      fp = (draw < 88) ? emt_code::fingerprint(key) : random_fp();
      if (may_look_up(bucket) && !lookup_result(bucket, key, fp).repair) begin
        drive(OP_LOOKUP, $urandom_range(1), bucket, fp, key, 16'($urandom));
        return;
      end
    end
    idle(1);
  endtask

  task automatic random_key_write();
    logic [7:0] bucket;
    logic [127:0] word;
    logic [127:0] old_word;
    logic [1:0] way;
    logic rebuild;
    bucket = pick_bucket();
    if (!may_write(bucket)) begin
      idle(1);
      return;
    end
    way = 2'($urandom);
    word = traffic_word(focus_of(bucket));
    old_word = table_model.words[0][bucket][way];
    table_model.words[0][bucket][way] = word;
    rebuild = !rebuild_pending && $urandom_range(3) == 0 && !rebuild_logs(bucket);
    table_model.words[0][bucket][way] = old_word;
    drive(OP_KEY_WRITE, 1'b1, bucket, {3'($urandom), rebuild, way, word[127:120]}, word[119:16], word[15:0]);
  endtask

  task automatic random_row_write();
    logic [7:0] bucket;
    bucket = pick_bucket();
    if (!may_write(bucket)) begin
      idle(1);
      return;
    end
    drive(OP_ROW_WRITE, 1'b1, bucket, 14'($urandom), {40'({$urandom, $urandom}), traffic_row(bucket)}, 16'($urandom));
  endtask

  task automatic random_rebuild();
    logic [7:0] bucket;
    bucket = pick_bucket();
    if (rebuild_pending || !may_write(bucket) || rebuild_logs(bucket)) begin
      idle(1);
      return;
    end
    drive(OP_REBUILD, 1'b1, bucket, 14'($urandom), random_key(), 16'($urandom));
  endtask

  // An entry read, mostly followed at once by some of its beats.
  task automatic random_entry_read();
    logic [7:0] bucket;
    bucket = pick_bucket();
    if ((rebuild_pending && rebuild_bucket == bucket) || (repair_held && repair_bucket == bucket)) begin
      idle(1);
      return;
    end
    drive(OP_ENTRY_READ, 1'b1, bucket, 14'($urandom), random_key(), 16'($urandom));
    repeat ($urandom_range(4))
      beat($urandom_range(9));
  endtask

  task automatic random_traffic(int cycles);
    longint stop;
    int draw;
    stop = cycle + cycles;
    while (cycle < stop) begin
      draw = $urandom_range(99);
      if (draw < 36)
        random_lookup();
      else if (draw < 42)
        repeat ($urandom_range(2, 20))
          random_lookup();
      else if (draw < 50)
        idle(1);
      else if (draw < 53)
        drive(OP_UNUSED, $urandom_range(1), pick_bucket(), 14'($urandom), random_key(), 16'($urandom));
      else if (draw < 60)
        drive(3'($urandom_range(2, 6)), 1'b0, pick_bucket(), 14'($urandom), random_key(), 16'($urandom));
      else if (draw < 70)
        beat((draw < 64) ? $urandom_range(15) : (draw < 67) ? BEAT_BUSY : BEAT_EVENT);
      else if (draw < 79)
        random_key_write();
      else if (draw < 85)
        random_row_write();
      else if (draw < 95)
        random_entry_read();
      else
        random_rebuild();
    end
  endtask

  // Every beat number in random order, before any entry read since the reset.
  task automatic all_beats();
    int order [16];
    for (int i = 0; i < 16; i++)
      order[i] = i;
    order.shuffle();
    for (int i = 0; i < 16; i++)
      beat(order[i]);
  endtask

  // TESTS
  task automatic test_zeros();
    int segments;
    segments = 5 + $urandom_range(2);
    reset_bank(reset_length(), 1'b0);
    all_beats();
    for (int segment = 0; segment < segments; segment++) begin
      new_pools();
      random_traffic(1500 + $urandom_range(2500));
      reset_bank(reset_length(), $urandom_range(2) == 0);
      all_beats();
    end
    random_traffic(500);
  endtask

  task automatic write_word(logic [7:0] bucket, int way, logic [127:0] word);
    drive(OP_KEY_WRITE, 1'b1, bucket, {4'h0, 2'(way), word[127:120]}, word[119:16], word[15:0]);
  endtask

  // Clean words of the pool, key j in way j.
  task automatic fill_bucket(int focus);
    for (int way = 0; way < WAYS; way++)
      write_word(focus_bucket[focus], way, emt_code::make_word(pool_key[focus][way], 16'($urandom)));
  endtask

  task automatic write_row(logic [7:0] bucket, logic [63:0] row);
    drive(OP_ROW_WRITE, 1'b1, bucket, '0, {40'h0, row}, '0);
  endtask

  // Looks up the key that fill_bucket wrote into the way, whatever the word holds now.
  task automatic look_up_way(int focus, int way);
    logic [103:0] key;
    key = pool_key[focus][way];
    drive(OP_LOOKUP, 1'b1, focus_bucket[focus], emt_code::fingerprint(key), key, 16'($urandom));
  endtask

  // Polls beat 14 until the command rebuild is seen written.
  task automatic settle_rebuild();
    while (rebuild_pending) begin
      idle(4);
      beat(BEAT_BUSY);
      idle(LATENCY);
    end
  endtask

  // Directed repairs: a parity error in bucket focus 2, an uncorrectable word under a
  // matching digest in focus 3, a corrected word in focus 4 and a clean bucket in focus 5.
  // Lookups back to back leave the bank no free slot, so only the first request is queued.
  task automatic repair_round(bit reset_while_held);
    logic [7:0] failed_bucket;
    logic [7:0] corrected_bucket;
    logic [127:0] word;
    logic [63:0] row;
    int parity_way;
    int failed_way;
    int corrected_way;
    int burst;
    int pick;

    settle_rebuild();
    idle(GUARD_CYCLES + 1);
    new_pools();
    failed_bucket = focus_bucket[3];
    corrected_bucket = focus_bucket[4];
    for (int focus = 2; focus <= 5; focus++)
      fill_bucket(focus);

    failed_way = $urandom_range(WAYS - 1);
    word = table_model.words[0][failed_bucket][failed_way];
    word ^= 128'(1) << $urandom_range(59);
    word ^= 128'(1) << (60 + $urandom_range(59));
    write_word(failed_bucket, failed_way, word);
    corrected_way = $urandom_range(WAYS - 1);
    word = table_model.words[0][corrected_bucket][corrected_way];
    word ^= 128'(1) << $urandom_range(127);
    write_word(corrected_bucket, corrected_way, word);

    for (int focus = 2; focus <= 5; focus++) begin
      row = '0;
      for (int way = 0; way < WAYS; way++)
        row[16*way +: 16] = emt_code::digest(emt_code::fingerprint(pool_key[focus][way]));
      if (focus == 2) begin
        parity_way = $urandom_range(WAYS - 1);
        row[16*parity_way + 15] ^= 1'b1;
      end
      write_row(focus_bucket[focus], row);
    end
    idle(GUARD_CYCLES + 1);
    beat(BEAT_EVENT);

    burst = 2 + $urandom_range(22);
    look_up_way(2, $urandom_range(WAYS - 1));
    for (int i = 1; i < burst; i++) begin
      pick = $urandom_range(3);
      if (pick == 0)
        look_up_way(2, $urandom_range(WAYS - 1));
      else if (pick == 1)
        look_up_way(3, failed_way);
      else if (pick == 2)
        look_up_way(4, corrected_way);
      else
        look_up_way(5, $urandom_range(WAYS - 1));
    end

    if (reset_while_held) begin
      reset_bank(RESET_CYCLES, 1'b0);
      return;
    end

    // beat 14 counts command rebuilds only, so it reads 0 with the repair queued
    beat(BEAT_BUSY);
    idle(SETTLE_CYCLES);
    repair_held = 1'b0;
    write_rebuilt_row(repair_bucket);
    idle(GUARD_CYCLES + 1);
    beat(BEAT_EVENT);
    for (int way = 0; way < WAYS; way++)
      look_up_way(2, way);

    // the uncorrectable word now queues its own repair, which writes FFFF and logs it
    look_up_way(3, failed_way);
    look_up_way(3, failed_way);
    idle(SETTLE_CYCLES);
    repair_held = 1'b0;
    write_rebuilt_row(repair_bucket);
    idle(GUARD_CYCLES + 1);
    look_up_way(3, failed_way);
    drive(OP_ENTRY_READ, 1'b1, failed_bucket, {4'h0, 2'(failed_way), 8'h00}, '0, '0);
    beat(BEAT_DIGEST);
    beat(BEAT_STATUS);
    beat(BEAT_EVENT);
    look_up_way(4, corrected_way);
    beat(BEAT_EVENT);
    idle(GUARD_CYCLES + 1);
  endtask

  // Two to four ways made uncorrectable behind valid digests, then a command rebuild. Beat 15
  // gives the lowest way with the further ways as lost entries. With early_beat, a beat 15 takes
  // the first free slot after the REBUILD, where the rebuild reads its row and makes its event,
  // so that beat must leave the entry and its lost count for the next one.
  task automatic rebuild_event_round(bit early_beat);
    logic [7:0] bucket;
    logic [63:0] row;
    logic [127:0] word;
    logic [3:0] damaged_ways;

    settle_rebuild();
    idle(GUARD_CYCLES + 1);
    new_pools();
    bucket = focus_bucket[6];
    fill_bucket(6);
    row = '0;
    for (int way = 0; way < WAYS; way++)
      row[16*way +: 16] = emt_code::digest(emt_code::fingerprint(pool_key[6][way]));
    write_row(bucket, row);

    do
      damaged_ways = 4'($urandom);
    while ($countones(damaged_ways) < 2);
    for (int way = 0; way < WAYS; way++)
      if (damaged_ways[way]) begin
        word = table_model.words[0][bucket][way];
        word ^= 128'(1) << $urandom_range(59);
        word ^= 128'(1) << (60 + $urandom_range(59));
        write_word(bucket, way, word);
      end
    idle(GUARD_CYCLES + 1);
    beat(BEAT_EVENT);

    drive(OP_REBUILD, 1'b1, bucket, 14'($urandom), random_key(), 16'($urandom));
    if (early_beat)
      beat(BEAT_EVENT);
    settle_rebuild();
    idle(GUARD_CYCLES + 1);
    beat(BEAT_EVENT);
  endtask

  task automatic test_repair();
    reset_bank(RESET_CYCLES, 1'b0);
    for (int round = 0; round < 6; round++) begin
      repair_round(round == 2);
      random_traffic(300);
    end
    for (int round = 0; round < 4; round++)
      rebuild_event_round(round % 2 == 1);
  endtask

  // CLOCK, COUNTER AND WATCHDOG
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    resets = 0;
    zero_checks = 0;
    zero_checks_held = 0;
    lookups_checked = 0;
    hits_checked = 0;
    beats_checked = 0;
    ignored_commands = 0;
    results_cut = 0;
    busy_seen = 0;
    for (int i = 0; i < 5; i++)
      status_seen[i] = 0;
    rebuild_number = 0;
    reset_low = 1'b0;
    reset_driven = 1'b0;
    since_release = -1;
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cmd_op = OP_IDLE;
    cmd_sel = 1'b0;
    cmd_index = '0;
    cmd_fp = '0;
    cmd_key = '0;
    cmd_aux = '0;
    for (int i = 0; i < RING; i++) begin
      expected[i].kind = EXPECT_UNKNOWN;
      expected[i].value = '0;
      expected[i].care = '1;
      expected[i].what = "";
      expected[i].presented = -1;
      expected[i].held = 1'b0;
      expected[i].busy_probe = 1'b0;
      expected[i].rebuild_number = 0;
    end
    emt_code::init();
    table_model = new();
    clear_model();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "zeros";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.98;
    void'($urandom(seed));
    new_pools();
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        // watchdog, in clk cycles
        wait (cycle > 60000);
        report_error($sformatf("watchdog: test %s still running after 60000 cycles", test_name));
        finish_run();
      end
      begin
        wait (errors >= 10);
        finish_run();
      end
    join_none

    // start from whatever the bank holds, under commands of every kind
    @(negedge clk);
    repeat ($urandom_range(20))
      any_command();

    case (test_name)
      "zeros": test_zeros();
      "repair": test_repair();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    idle(LATENCY + 2);
    finish_run();
  end

endmodule
