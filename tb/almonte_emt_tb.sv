`timescale 1ns / 1ps

module almonte_emt_tb;
  import emt_ref::*;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0001;
  localparam logic [15:0] KEY0 = 16'h0010;
  localparam logic [15:0] KEY1 = 16'h0011;
  localparam logic [15:0] KEY2 = 16'h0012;
  localparam logic [15:0] KEY3 = 16'h0013;
  localparam logic [15:0] DATA = 16'h0014;
  localparam logic [15:0] ROW0 = 16'h0015;
  localparam logic [15:0] ROW1 = 16'h0016;
  localparam logic [15:0] CMD = 16'h0018;
  localparam logic [15:0] CMD_STATUS = 16'h0019;
  localparam logic [15:0] RES0 = 16'h0020;
  localparam logic [15:0] RES4 = 16'h0024;
  localparam logic [15:0] LOOKUPS = 16'h0030;
  localparam logic [15:0] COUNTER_CLEAR = 16'h0038;
  localparam logic [15:0] LOG_STATUS = 16'h0040;
  localparam logic [15:0] LOG_DATA = 16'h0041;
  localparam logic [31:0] ID_VALUE = 32'h454D5401;
  localparam logic [31:0] CONFIG_VALUE = {16'd256, 8'(WAYS), 8'(BANKS)};
  localparam int OP_INSERT = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_KEY_RAW = 3;
  localparam int OP_ROW_RAW = 4;
  localparam int OP_READ = 5;
  localparam int OP_HASH = 6;
  localparam int OP_REBUILD = 7;

  // counter order from LOOKUPS upwards
  localparam int C_LOOKUPS = 0;
  localparam int C_HITS = 1;
  localparam int C_PARITY = 2;
  localparam int C_REPAIRS = 3;
  localparam int C_DROPPED = 4;
  localparam int C_CORRECTED = 5;
  localparam int C_UNCORRECTABLE = 6;
  localparam int C_RATE = 7;
  localparam int RESET_CYCLES = 16;          // rst_n minimum, clk cycles
  localparam int REG_RESET_CYCLES = 4;       // rst_reg_n minimum, clk_reg cycles
  localparam real REG_PERIOD_NS = 8.0;
  localparam int LATENCY = 10;
  localparam int FIRST_CYCLE_AFTER_RESET = 300;   // every request from here on gets its result
  localparam int SWEEP_CYCLES = 256;
  localparam int LONG_RESET_CYCLES = 200;
  localparam int QUIET_BEFORE_RESET = 12;

  // Idle cycles after which the bench takes repairs as done and bank log entries as collected.
  // The specification gives no bound, so this is the bench's own allowance.
  localparam int SETTLE_CYCLES = 128;
  localparam int TRANSFER_TIMEOUT = 400;     // clk_reg cycles
  localparam int WINDOW_CYCLES = 4096;       // workload measurement

  // PORTS
  logic clk;
  logic rst_n;
  logic clk_reg;
  logic rst_reg_n;
  logic lkp_req_valid;
  logic [103:0] lkp_req_key;
  logic [11:0] lkp_req_tag;
  logic lkp_rsp_valid;
  logic lkp_rsp_hit;
  logic [15:0] lkp_rsp_action;
  logic [11:0] lkp_rsp_tag;
  logic lkp_rsp_error;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  almonte_emt dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .lkp_req_valid(lkp_req_valid),
    .lkp_req_key(lkp_req_key),
    .lkp_req_tag(lkp_req_tag),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_hit(lkp_rsp_hit),
    .lkp_rsp_action(lkp_rsp_action),
    .lkp_rsp_tag(lkp_rsp_tag),
    .lkp_rsp_error(lkp_rsp_error),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  string test_names[$];
  int seed;
  real clk_period_ns;
  real clk_reg_phase_ns;
  int errors;
  string first_error;
  longint cycle;
  longint reg_cycle;
  bit checks_on;
  bit reg_checks_on;
  int assertion_passes;
  emt_table model;
  bit damaged [BANKS][BUCKETS];   // a planted parity error may still be in the row

  // MAIN RESET AND LOOKUP ENGINE STATE
  int main_reset_request;
  int main_reset_left;
  longint main_fall_stamp;
  longint main_rise_stamp;
  int main_resets;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_RANDOM, TRAFFIC_PERIODIC, TRAFFIC_BURST} traffic_t;
  traffic_t traffic_mode;
  int traffic_percent;          // request probability in TRAFFIC_RANDOM
  int traffic_phase;            // idle slot of TRAFFIC_PERIODIC
  int burst_left;               // cycles of TRAFFIC_BURST before falling back to traffic_after_burst
  traffic_t traffic_after_burst;
  int hit_percent;
  logic [103:0] focus_key;
  int focus_percent;
  longint focus_first_hit;      // request cycle of the first hit of focus_key
  int zero_percent;
  int old_percent;
  bit hold_idle_payload;
  logic [15:0] request_history;
  logic [11:0] next_tag;

  // lookups of the test steps, each waiting for its own result
  typedef struct {
    logic [103:0] key;
    int id;
  } directed_t;
  directed_t directed[$];
  int directed_next_id;
  result_t directed_result [256];
  bit directed_done [256];
  bit directed_lost [256];
  longint directed_stamp [256];

  // lookups at a given cycle, for the cycles around a reset
  typedef struct {
    logic [103:0] key;
    longint at_stamp;
  } scheduled_t;
  scheduled_t scheduled[$];

  typedef struct {
    longint stamp;
    logic [11:0] tag;
    logic [103:0] key;
    logic mandatory;
    int option_count;
    result_t options [4];
    int directed_id;
    int epoch;
    int parity_banks;
    int corrected_banks;
    int uncorrectable_banks;
    int repairs;
    int dropped;
    logic status_ambiguous;
    logic [7:0] log_valid;
    logic [14:0] log_value [8];
    logic [3:0] repair_log_ways [8];
    logic [7:0] repair_bucket [8];
  } pending_t;
  pending_t outstanding[$];

  // lookup pipes for the protocol assertions, bit 9 is the request of 10 cycles ago
  logic [15:0] request_pipe;
  logic [15:0] mandatory_pipe;
  logic [11:0] tag_pipe [16];

  // MEASUREMENT
  bit measure_on;
  longint measure_end;
  realtime measure_end_ns;
  longint measure_results;
  int latency_min;
  int latency_max;
  longint results_checked;

  // KEY POOLS
  typedef struct {
    int bank;
    int bucket;
    int way;
    logic [103:0] key;
  } placed_t;
  placed_t placed[$];
  logic [103:0] old_keys[$];

  // UNSETTLED COMMAND
  bit cmd_unsettled;
  int cmd_bank;
  logic [7:0] cmd_bucket;
  logic [127:0] cmd_old_words [WAYS];
  logic [63:0] cmd_old_row;

  // EXPECTED COUNTERS AND LOG
  longint expected_counter [8];
  bit status_exact;
  bit repair_exact;
  bit rate_exact;

  typedef enum int {LOG_EXACT, LOG_RELAXED, LOG_UNCHECKED} log_mode_t;
  log_mode_t log_mode;

  typedef struct {
    logic [14:0] value;
    int event_number;
  } log_entry_t;
  log_entry_t expected_log[$];
  int log_events;
  longint log_generated;
  longint log_lost_base;
  longint repair_queued [BANKS];
  longint repair_busy_until [BANKS];
  logic [7:0] repair_bucket_held [BANKS];
  longint log_busy_until [BANKS];

  // REGISTER PORT PROTOCOL
  bit reg_write_in_flight;
  longint reg_acks;
  logic reg_ack_before;
  logic reg_req_before;
  logic [31:0] reg_rdata_before;
  bit reg_reset_recent;
  realtime reg_ack_rise_ns;
  realtime reg_reset_fall_ns;

  // REGISTER PORT RESET
  int reg_reset_request;
  int reg_reset_left;
  int reg_reset_length;

  // REGISTER TRANSFERS
  longint transfer_start_cycle;
  longint last_ack_cycle;
  bit transfer_active;
  bit reg_port_taken;

  // REGISTER SHADOWS
  logic [31:0] shadow [8];        // KEY0..KEY3, DATA, ROW0, ROW1, CMD
  bit shadow_known [8];

  // COMMANDS
  logic [31:0] last_status;
  logic [31:0] read_result [5];

  // REFERENCE VECTORS
  logic [183:0] hash_vectors [512];
  logic [127:0] ecc_vectors [512];

  // BENCH STEPS
  // Every task and function sits in one class, so that Verilator builds each of them once
  // instead of copying it into every caller.
  class steps;

    // RUN CONTROL
    static function automatic void report_error(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= 8)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    static task automatic finish_run();
      if (errors == 0 && assertion_passes == 0)
        report_error("no protocol assertion was evaluated");
      $display("checked %0d results and %0d register transfers", results_checked, reg_acks);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    endtask

    // EXPECTED LOG
    static function automatic logic [14:0] log_value(int bank, logic [7:0] bucket, int way, logic [1:0] kind);
      return {3'(bank), bucket, 2'(way), kind};
    endfunction

    static function automatic void add_log(int bank, logic [7:0] bucket, int way, logic [1:0] kind, int event_number);
      log_entry_t entry;
      entry.value = log_value(bank, bucket, way, kind);
      entry.event_number = event_number;
      expected_log.push_back(entry);
      log_generated++;
    endfunction

    // An entry that is surely lost in its bank is still counted, but must never be read.
    static function automatic void forget_log_entry(logic [14:0] value);
      for (int i = 0; i < expected_log.size(); i++)
        if (expected_log[i].value == value) begin
          expected_log.delete(i);
          return;
        end
      report_error($sformatf("bench: no expected log entry %h to forget", value));
    endfunction

    static function automatic void note_bank_entry(int bank);
      if (cycle < log_busy_until[bank] && log_mode == LOG_EXACT)
        log_mode = LOG_RELAXED;
      log_busy_until[bank] = cycle + SETTLE_CYCLES;
    endfunction

    static function automatic void clear_expectations();
      for (int i = 0; i < 8; i++)
        expected_counter[i] = 0;
      status_exact = 1'b1;
      repair_exact = 1'b1;
      rate_exact = 1'b1;
      log_mode = LOG_EXACT;
      expected_log.delete();
      log_generated = 0;
      log_lost_base = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        repair_queued[bank] = -100;
        repair_busy_until[bank] = 0;
        log_busy_until[bank] = 0;
        repair_bucket_held[bank] = '0;
      end
    endfunction

    // EXPECTED RESULT OF A LOOKUP
    static function automatic logic [6:0] status_bits(bank_result_t result);
      return {result.parity, result.corrected, result.uncorrectable, result.repair, result.log_corrected,
              result.corrected_way};
    endfunction

    static function automatic pending_t expect_lookup(logic [103:0] key);
      pending_t entry;
      bank_result_t current [BANKS];
      bank_result_t alternative [BANKS];
      logic [7:0] bucket [BANKS];
      logic [13:0] fp;
      result_t option;
      logic [3:0] logged_ways;
      logic [63:0] row;

      fp = emt_code::fingerprint(key);
      for (int bank = 0; bank < BANKS; bank++) begin
        bucket[bank] = emt_code::bucket_index(bank, key);
        current[bank] = model.bank_lookup(bank, bucket[bank], key, fp);
      end
      entry.key = key;
      entry.option_count = 1;
      entry.options[0] = emt_table::merge(current);
      entry.status_ambiguous = 1'b0;
      entry.directed_id = -1;

      // Lookups that race a register command may see the bucket before or after it.
      if (cmd_unsettled && bucket[cmd_bank] == cmd_bucket) begin
        alternative = current;
        alternative[cmd_bank] = emt_table::evaluate(cmd_old_words, cmd_old_row, key, fp);
        option = emt_table::merge(alternative);
        if (option != entry.options[0]) begin
          entry.options[1] = option;
          entry.option_count = 2;
        end
        if (status_bits(alternative[cmd_bank]) != status_bits(current[cmd_bank]))
          entry.status_ambiguous = 1'b1;
      end

      entry.parity_banks = 0;
      entry.corrected_banks = 0;
      entry.uncorrectable_banks = 0;
      entry.repairs = 0;
      entry.dropped = 0;
      entry.log_valid = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        entry.log_value[bank] = '0;
        entry.repair_log_ways[bank] = '0;
        entry.repair_bucket[bank] = bucket[bank];
        if (current[bank].parity)
          entry.parity_banks++;
        if (current[bank].corrected)
          entry.corrected_banks++;
        if (current[bank].uncorrectable)
          entry.uncorrectable_banks++;

        // a held repair of this bucket may or may not have been written yet
        if (cycle < repair_busy_until[bank] && repair_bucket_held[bank] == bucket[bank]) begin
          entry.status_ambiguous = 1'b1;
          log_mode = LOG_UNCHECKED;
          repair_exact = 1'b0;
        end

        if (current[bank].parity || current[bank].log_corrected) begin
          entry.log_valid[bank] = 1'b1;
          entry.log_value[bank] = current[bank].parity
            ? log_value(bank, bucket[bank], 0, KIND_PARITY)
            : log_value(bank, bucket[bank], int'(current[bank].corrected_way), KIND_CORRECTED);
          note_bank_entry(bank);
        end

        // A repair needs a read and a write slot, so one queued a cycle before is surely still held.
        if (current[bank].repair && cycle < repair_queued[bank] + 2)
          entry.dropped++;
        else if (current[bank].repair) begin
          if (cycle < repair_busy_until[bank])
            repair_exact = 1'b0;
          else
            entry.repairs++;
          repair_queued[bank] = cycle;
          repair_busy_until[bank] = cycle + SETTLE_CYCLES;
          repair_bucket_held[bank] = bucket[bank];
          row = model.rebuild(bank, bucket[bank], logged_ways);
          model.rows[bank][bucket[bank]] = row;
          entry.repair_log_ways[bank] = logged_ways;
          if (logged_ways != '0)
            note_bank_entry(bank);
        end
      end
      return entry;
    endfunction

    // Requests from before the last fall of rst_n count in no register.
    static function automatic void account_result(pending_t entry, logic hit);
      int event_number;
      if (entry.epoch != main_resets)
        return;
      expected_counter[C_LOOKUPS]++;
      if (hit)
        expected_counter[C_HITS]++;
      expected_counter[C_PARITY] += entry.parity_banks;
      expected_counter[C_CORRECTED] += entry.corrected_banks;
      expected_counter[C_UNCORRECTABLE] += entry.uncorrectable_banks;
      expected_counter[C_REPAIRS] += entry.repairs;
      expected_counter[C_DROPPED] += entry.dropped;
      if (entry.status_ambiguous)
        status_exact = 1'b0;
      event_number = log_events++;
      for (int bank = 0; bank < BANKS; bank++)
        if (entry.log_valid[bank]) begin
          log_entry_t log_entry;
          log_entry.value = entry.log_value[bank];
          log_entry.event_number = event_number;
          expected_log.push_back(log_entry);
          log_generated++;
        end
      event_number = log_events++;
      for (int bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++)
          if (entry.repair_log_ways[bank][way])
            add_log(bank, entry.repair_bucket[bank], way, KIND_UNCORRECTABLE, event_number);
    endfunction

    // TRAFFIC KEYS
    static function automatic logic [103:0] random_key();
      return 104'({$urandom, $urandom, $urandom, $urandom});
    endfunction

    static function automatic logic [103:0] traffic_key();
      int draw;
      if (focus_percent > 0 && $urandom_range(99) < focus_percent)
        return focus_key;
      draw = $urandom_range(99);
      if (draw < hit_percent && placed.size() > 0)
        return placed[$urandom_range(placed.size() - 1)].key;
      if (draw < hit_percent + old_percent && old_keys.size() > 0)
        return old_keys[$urandom_range(old_keys.size() - 1)];
      if (draw < hit_percent + old_percent + zero_percent)
        return '0;
      return random_key();
    endfunction

    // State that a main reset clears, taken at the falling edge of rst_n.
    static function automatic void on_main_reset();
      for (int i = 0; i < outstanding.size(); i++)
        if (outstanding[i].stamp >= main_fall_stamp - QUIET_BEFORE_RESET)
          outstanding[i].mandatory = 1'b0;
      mandatory_pipe = '0;
      model.clear();
      cmd_unsettled = 1'b0;
      clear_expectations();
      for (int i = 0; i < placed.size(); i++)
        old_keys.push_back(placed[i].key);
      placed.delete();
      clear_damage();
      forget_registers(1'b1);
    endfunction

    // REGISTER TRANSFERS
    static function automatic bit reg_ack_rose();
      return reg_ack && !reg_ack_before;
    endfunction

    static task automatic reg_edge();
      @(negedge clk_reg);
      #0.01;
    endtask

    // The master acts 10 ps after the falling edge of clk_reg, after any change of rst_reg_n.
    // A transfer that meets rst_reg_n is abandoned with req dropped, as the master is reset too.
    static task automatic drive_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                         output logic [31:0] read_data, output bit completed);
      int waited;
      string direction;
      completed = 1'b0;
      read_data = '0;
      reg_edge();
      if (!rst_reg_n)
        return;
      reg_we = write;
      reg_addr = address;
      reg_wdata = write ? write_data : 32'($urandom);
      reg_req = 1'b1;
      direction = write ? "write" : "read";
      reg_write_in_flight = write;
      transfer_active = 1'b1;
      transfer_start_cycle = cycle;

      waited = 0;
      do begin
        reg_edge();
        waited++;
        if (!rst_reg_n) begin
          reg_req = 1'b0;
          transfer_active = 1'b0;
          return;
        end
      end while (!reg_ack && waited < TRANSFER_TIMEOUT);
      if (!reg_ack) begin
        report_error($sformatf("no reg_ack for the %s of %h", direction, address));
        reg_req = 1'b0;
        transfer_active = 1'b0;
        return;
      end
      read_data = reg_rdata;
      last_ack_cycle = cycle;
      // lookups from here on see a finished command
      if (!write && address == CMD_STATUS && !reg_rdata[0])
        cmd_unsettled = 1'b0;
      reg_req = 1'b0;

      waited = 0;
      do begin
        reg_edge();
        waited++;
        if (!rst_reg_n) begin
          transfer_active = 1'b0;
          return;
        end
      end while (reg_ack && waited < TRANSFER_TIMEOUT);
      if (reg_ack)
        report_error($sformatf("reg_ack stays 1 after the transfer of %h", address));
      transfer_active = 1'b0;
      completed = 1'b1;
    endtask

    static task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                                       output logic [31:0] read_data, output bit completed);
      wait (!reg_port_taken);
      reg_port_taken = 1'b1;
      drive_transfer(write, address, write_data, read_data, completed);
      reg_port_taken = 1'b0;
    endtask

    static task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
      logic [31:0] ignored;
      bit completed;
      reg_transfer(1'b1, address, value, ignored, completed);
    endtask

    static task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
      bit completed;
      reg_transfer(1'b0, address, '0, value, completed);
    endtask

    static task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value != expected)
        report_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // REGISTER SHADOWS
    static function automatic void forget_registers(bit to_reset_values);
      for (int i = 0; i < 8; i++) begin
        shadow[i] = '0;
        shadow_known[i] = to_reset_values;
      end
    endfunction

    static function automatic int shadow_index(logic [15:0] address);
      return (address == CMD) ? 7 : int'(address - KEY0);
    endfunction

    static task automatic set_register(input logic [15:0] address, input logic [31:0] value);
      int index;
      index = shadow_index(address);
      if (!shadow_known[index] || shadow[index] != value) begin
        reg_write(address, value);
        shadow[index] = value;
        shadow_known[index] = 1'b1;
      end
    endtask

    static task automatic set_key(input logic [103:0] key);
      set_register(KEY0, key[31:0]);
      set_register(KEY1, key[63:32]);
      set_register(KEY2, key[95:64]);
      set_register(KEY3, {24'h0, key[103:96]});
    endtask

    static function automatic logic [103:0] shadow_key();
      return {shadow[3][7:0], shadow[2], shadow[1], shadow[0]};
    endfunction

    // COMMANDS
    static function automatic logic [31:0] command_value(int opcode, int bank, int bucket, int way);
      return {14'h0, 2'(way), 8'(bucket), 1'b0, 3'(bank), 4'(opcode)};
    endfunction

    // Applies a command to the model and keeps the old bucket while the command may be in flight.
    static function automatic void model_command(int opcode, int bank, int bucket, int way, output bit refused);
      logic [3:0] logged_ways;
      logic [63:0] row;
      logic [103:0] key;
      refused = 1'b0;
      key = shadow_key();
      if (opcode < OP_INSERT || opcode > OP_REBUILD || opcode == OP_READ || opcode == OP_HASH)
        return;
      if (opcode == OP_INSERT && key == '0) begin
        refused = 1'b1;
        return;
      end
      cmd_unsettled = 1'b1;
      cmd_bank = bank;
      cmd_bucket = 8'(bucket);
      cmd_old_words = model.words[bank][bucket];
      cmd_old_row = model.rows[bank][bucket];
      case (opcode)
        OP_INSERT:
          model.words[bank][bucket][way] = emt_code::make_word(key, shadow[4][15:0]);
        OP_DELETE:
          model.words[bank][bucket][way] = '0;
        OP_KEY_RAW:
          model.words[bank][bucket][way] = {shadow[4][23:16], key, shadow[4][15:0]};
        OP_ROW_RAW:
          model.rows[bank][bucket] = {shadow[6], shadow[5]};
        default: ;
      endcase
      if (opcode == OP_INSERT || opcode == OP_DELETE || opcode == OP_REBUILD) begin
        damaged[bank][bucket] = 1'b0;
        row = model.rebuild(bank, 8'(bucket), logged_ways);
        model.rows[bank][bucket] = row;
        if (logged_ways != '0) begin
          note_bank_entry(bank);
          for (int w = 0; w < WAYS; w++)
            if (logged_ways[w])
              add_log(bank, 8'(bucket), w, KIND_UNCORRECTABLE, log_events);
          log_events++;
        end
      end
    endfunction

    static task automatic wait_not_busy(input string what);
      int polls;
      polls = 0;
      do begin
        reg_read(CMD_STATUS, last_status);
        polls++;
      end while (last_status[0] && polls < 200 && rst_reg_n);
      if (last_status[0])
        report_error($sformatf("%s: CMD_STATUS.busy never falls", what));
      cmd_unsettled = 1'b0;
    endtask

    static task automatic command(input int opcode, input int bank, input int bucket, input int way, input string what);
      bit refused;
      logic [31:0] value;
      model_command(opcode, bank, bucket, way, refused);
      value = command_value(opcode, bank, bucket, way);
      reg_write(CMD, value);
      shadow[7] = value;
      shadow_known[7] = 1'b1;
      wait_not_busy(what);
      if (last_status[2:1] != {1'b0, refused})
        report_error($sformatf("%s: CMD_STATUS %h, expected refused %b and no collision", what, last_status, refused));
    endtask

    // Starts a command without reading busy. With no lookups every slot is free, so a
    // KEY_RAW or ROW_RAW is done long before the next transfer reaches CMD. The caller
    // reads CMD_STATUS once after a batch with end_batch.
    static task automatic start_command(input int opcode, input int bank, input int bucket, input int way);
      bit refused;
      logic [31:0] value;
      model_command(opcode, bank, bucket, way, refused);
      value = command_value(opcode, bank, bucket, way);
      reg_write(CMD, value);
      shadow[7] = value;
      shadow_known[7] = 1'b1;
    endtask

    static task automatic end_batch(input string what);
      wait_not_busy(what);
      if (last_status != 32'h0)
        report_error($sformatf("%s: CMD_STATUS %h after a batch of commands, expected 0", what, last_status));
    endtask

    static task automatic insert_entry(input int bank, input int way, input logic [103:0] key, input logic [15:0] action);
      placed_t entry;
      int bucket;
      bucket = int'(emt_code::bucket_index(bank, key));
      set_key(key);
      set_register(DATA, {16'h0, action});
      for (int i = 0; i < placed.size(); i++)
        if (placed[i].bank == bank && placed[i].bucket == bucket && placed[i].way == way) begin
          old_keys.push_back(placed[i].key);
          placed.delete(i);
          break;
        end
      command(OP_INSERT, bank, bucket, way, "INSERT");
      entry = '{bank, bucket, way, key};
      placed.push_back(entry);
    endtask

    static task automatic delete_entry(input int bank, input int bucket, input int way);
      for (int i = 0; i < placed.size(); i++)
        if (placed[i].bank == bank && placed[i].bucket == bucket && placed[i].way == way) begin
          old_keys.push_back(placed[i].key);
          placed.delete(i);
          break;
        end
      command(OP_DELETE, bank, bucket, way, "DELETE");
    endtask

    // Writes a word as given, for planting ECC errors.
    static task automatic key_raw(input int bank, input int bucket, input int way, input logic [127:0] word);
      set_key(word[119:16]);
      set_register(DATA, {8'h0, word[127:120], word[15:0]});
      command(OP_KEY_RAW, bank, bucket, way, "KEY_RAW");
    endtask

    static task automatic row_raw(input int bank, input int bucket, input logic [63:0] row);
      set_register(ROW0, row[31:0]);
      set_register(ROW1, row[63:32]);
      command(OP_ROW_RAW, bank, bucket, 0, "ROW_RAW");
    endtask

    static task automatic read_way(input int bank, input int bucket, input int way);
      command(OP_READ, bank, bucket, way, "READ");
      for (int i = 0; i < 5; i++)
        reg_read(RES0 + 16'(i), read_result[i]);
    endtask

    // Compares an entry read with the model. The digest is left out where a repair may still be due.
    static task automatic check_way(input int bank, input int bucket, input int way, input bit with_digest, input string what);
      logic [127:0] word;
      logic [15:0] way_digest;
      logic [1:0] status;
      read_way(bank, bucket, way);
      word = model.words[bank][bucket][way];
      way_digest = model.rows[bank][bucket][16*way +: 16];
      status = emt_code::decode(word).status;
      if ({read_result[3], read_result[2], read_result[1], read_result[0]} != word)
        report_error($sformatf("%s: READ bank %0d bucket %h way %0d word %h, expected %h", what, bank, bucket, way,
                               {read_result[3], read_result[2], read_result[1], read_result[0]}, word));
      if (read_result[4][31:18] != '0 || read_result[4][17:16] != status
          || (with_digest && read_result[4][15:0] != way_digest))
        report_error($sformatf("%s: READ bank %0d bucket %h way %0d RES4 %h, expected status %0d digest %h", what,
                               bank, bucket, way, read_result[4], status, way_digest));
    endtask

    static task automatic check_hash(input logic [103:0] key, input string what);
      logic [31:0] expected [5];
      logic [31:0] value;
      for (int bank = 0; bank < 4; bank++) begin
        expected[0][8*bank +: 8] = emt_code::bucket_index(bank, key);
        expected[1][8*bank +: 8] = emt_code::bucket_index(bank + 4, key);
      end
      expected[2] = {18'h0, emt_code::fingerprint(key)};
      expected[3] = 32'h0;
      expected[4] = 32'h0;
      set_key(key);
      command(OP_HASH, $urandom_range(7), $urandom_range(255), $urandom_range(3), "HASH");
      for (int i = 0; i < 5; i++) begin
        reg_read(RES0 + 16'(i), value);
        if (value != expected[i])
          report_error($sformatf("%s: HASH of %h RES%0d %h, expected %h", what, key, i, value, expected[i]));
      end
    endtask

    // LOOKUP HELPERS
    // A lookup dropped in the first cycles after rst_n is presented again once requests are served.
    static task automatic lookup(input logic [103:0] key, output result_t result, output bit lost);
      directed_t request;
      int id;
      bit retry;
      do begin
        id = directed_next_id++;
        directed_done[id % 256] = 1'b0;
        directed_lost[id % 256] = 1'b0;
        request.key = key;
        request.id = id;
        directed.push_back(request);
        wait (directed_done[id % 256]);
        result = directed_result[id % 256];
        lost = directed_lost[id % 256];
        retry = lost && directed_stamp[id % 256] >= main_fall_stamp - QUIET_BEFORE_RESET
                && (main_reset_left > 0 || directed_stamp[id % 256] < main_rise_stamp + FIRST_CYCLE_AFTER_RESET);
        if (retry) begin
          wait (main_reset_left == 0);
          wait (cycle >= main_rise_stamp + FIRST_CYCLE_AFTER_RESET);
        end
      end while (retry);
    endtask

    static task automatic expect_lookup_result(input logic [103:0] key, input logic hit, input logic [15:0] action,
                                        input logic error, input string what);
      result_t result;
      bit lost;
      lookup(key, result, lost);
      if (lost)
        report_error($sformatf("%s: lookup of %h got no result", what, key));
      else if (result != {hit, action, error})
        report_error($sformatf("%s: lookup of %h hit %b action %h error %b, expected %b %h %b", what, key,
                               result.hit, result.action, result.error, hit, action, error));
    endtask

    // Kept in stamp order, and a stamp already taken is left out.
    static function automatic void schedule_lookup(logic [103:0] key, longint stamp);
      scheduled_t request;
      int position;
      request.key = key;
      request.at_stamp = stamp;
      position = scheduled.size();
      for (int i = 0; i < scheduled.size(); i++)
        if (scheduled[i].at_stamp == stamp)
          return;
        else if (scheduled[i].at_stamp > stamp && position == scheduled.size())
          position = i;
      scheduled.insert(position, request);
    endfunction

    static task automatic wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic drain();
      int waited;
      waited = 0;
      while ((directed.size() > 0 || scheduled.size() > 0 || outstanding.size() > 0 || traffic_mode != TRAFFIC_OFF)
             && waited < 100000) begin
        @(negedge clk);
        waited++;
      end
      #0.01;
    endtask

    static task automatic traffic_stop();
      traffic_mode = TRAFFIC_OFF;
      burst_left = 0;
      drain();
    endtask

    static task automatic settle();
      traffic_stop();
      wait_cycles(SETTLE_CYCLES);
      for (int bank = 0; bank < BANKS; bank++) begin
        repair_busy_until[bank] = 0;
        log_busy_until[bank] = 0;
      end
    endtask

    // COUNTER AND LOG CHECKS
    static task automatic check_counters(input string what);
      logic [31:0] value;
      bit exact;
      for (int i = 0; i < 8; i++) begin
        reg_read(LOOKUPS + 16'(i), value);
        case (i)
          C_PARITY, C_CORRECTED, C_UNCORRECTABLE: exact = status_exact;
          C_REPAIRS, C_DROPPED: exact = repair_exact && status_exact;
          C_RATE: exact = rate_exact;
          default: exact = 1'b1;
        endcase
        if (exact && longint'(value) != expected_counter[i])
          report_error($sformatf("%s: counter %h reads %0d, expected %0d", what, LOOKUPS + 16'(i), value,
                                 expected_counter[i]));
      end
    endtask

    static task automatic clear_counters();
      reg_write(COUNTER_CLEAR, 32'h1);
      for (int i = 0; i < 8; i++)
        expected_counter[i] = 0;
      status_exact = 1'b1;
      repair_exact = 1'b1;
      rate_exact = 1'b1;
    endtask

    // Reads the whole log and compares it with the entries made since the last check.
    static task automatic check_log(input string what);
      logic [31:0] status;
      logic [31:0] value;
      int held;
      longint lost;
      int last_event;
      bit found;
      reg_read(LOG_STATUS, status);
      held = int'(status[4:0]);
      lost = longint'(status[31:16]);
      if (status[15:5] != '0 || held > 16)
        report_error($sformatf("%s: LOG_STATUS %h", what, status));
      if (log_mode != LOG_UNCHECKED) begin
        if (longint'(held) + lost - log_lost_base != log_generated)
          report_error($sformatf("%s: log holds %0d and lost %0d, expected %0d entries in all and %0d lost before",
                                 what, held, lost, log_generated, log_lost_base));
        if (log_mode == LOG_EXACT && longint'(held) != ((log_generated) > 16 ? 16 : (log_generated)))
          report_error($sformatf("%s: log holds %0d entries, expected %0d", what, held, log_generated));
      end
      last_event = -1;
      for (int i = 0; i < held; i++) begin
        reg_read(LOG_DATA, value);
        if (!value[31] || value[30:15] != '0 || value[1:0] == 2'd0 || (value[1:0] == KIND_PARITY && value[3:2] != 2'd0))
          report_error($sformatf("%s: LOG_DATA %h is not an entry", what, value));
        if (log_mode != LOG_UNCHECKED) begin
          found = 1'b0;
          for (int k = 0; k < expected_log.size() && !found; k++)
            if (expected_log[k].value == value[14:0]) begin
              found = 1'b1;
              if (log_mode == LOG_EXACT && expected_log[k].event_number < last_event)
                report_error($sformatf("%s: LOG_DATA %h out of order", what, value));
              if (expected_log[k].event_number > last_event)
                last_event = expected_log[k].event_number;
              expected_log.delete(k);
            end
          if (!found)
            report_error($sformatf("%s: unexpected log entry %h (bank %0d bucket %h way %0d kind %0d)", what, value,
                                   value[14:12], value[11:4], value[3:2], value[1:0]));
        end
      end
      reg_read(LOG_DATA, value);
      if (value != '0)
        report_error($sformatf("%s: LOG_DATA %h after %0d entries, expected 0 (empty)", what, value, held));
      expected_log.delete();
      log_generated = 0;
      log_lost_base = lost;
      log_mode = LOG_EXACT;
    endtask

    // RESET SEQUENCES
    // rst_n falls at the next falling edge of clk and stays low for length cycles. Lookups are
    // scheduled from cycle 0 to 305 after the rise: those before 300 may be dropped, and every
    // result must be a clean miss because the clearing sweep has emptied the table.
    static task automatic main_reset(input int length);
      longint rise;
      logic [103:0] key;
      int first_offsets [24];
      first_offsets = '{0, 1, 2, 3, 5, 9, 16, 40, 120, 200, 255, 256, 257, 258, 260, 270, 290, 298, 299, 300, 301, 302,
                        303, 305};
      @(posedge clk);
      main_reset_request = length;
      wait (main_reset_left > 0);
      rise = main_fall_stamp + longint'(length);
      foreach (first_offsets[i]) begin
        case ($urandom_range(2))
          0: key = (old_keys.size() > 0) ? old_keys[$urandom_range(old_keys.size() - 1)] : random_key();
          1: key = '0;
          default: key = random_key();
        endcase
        schedule_lookup(key, rise + longint'(first_offsets[i]));
      end
      wait (main_reset_left == 0);
    endtask

    static task automatic reg_reset(input int length);
      @(posedge clk_reg);
      reg_reset_request = length;
      wait (reg_reset_left > 0);
      wait (reg_reset_left == 0);
    endtask

    // Both resets at their minimum length from the random state of power-up.
    static task automatic power_up();
      wait_cycles(3);
      fork
        main_reset(RESET_CYCLES);
        reg_reset(REG_RESET_CYCLES);
      join
      wait_cycles(FIRST_CYCLE_AFTER_RESET + LATENCY + 8);
    endtask

    // REFERENCE SELF-TEST
    // The model's vector files are an independent implementation of the hashes and the code, so the
    // bench's own functions are held to them before any result is judged.
    static task automatic check_reference();
      int count;
      logic [183:0] vector;
      logic [63:0] indexes;
      logic [127:0] word;
      decoded_t decoded;
      // an all-ones hash line and a lone data bit 0 are never in the files, so they mark the end
      for (int i = 0; i < 512; i++) begin
        hash_vectors[i] = '1;
        ecc_vectors[i] = 128'h1;
      end
      $readmemh("tb/vectors/hash.hex", hash_vectors);
      $readmemh("tb/vectors/ecc.hex", ecc_vectors);
      count = 0;
      for (int i = 0; i < 512 && hash_vectors[i] != '1; i++) begin
        vector = hash_vectors[i];
        for (int bank = 0; bank < BANKS; bank++)
          indexes[8*bank +: 8] = emt_code::bucket_index(bank, vector[183:80]);
        if (indexes != vector[79:16] || {2'b00, emt_code::fingerprint(vector[183:80])} != vector[15:0])
          report_error($sformatf("reference hash of %h differs from tb/vectors/hash.hex", vector[183:80]));
        for (int bank = 0; bank < BANKS; bank++)
          if (emt_code::crc8(emt_code::bucket_poly(bank), vector[183:80]) != indexes[8*bank +: 8])
            report_error("reference hash masks differ from the bitwise CRC");
        count++;
      end
      if (count < 100)
        report_error($sformatf("tb/vectors/hash.hex gave %0d vectors", count));
      count = 0;
      for (int i = 0; i < 512 && ecc_vectors[i] != 128'h1; i++) begin
        decoded = emt_code::decode(ecc_vectors[i]);
        if (emt_code::make_word(ecc_vectors[i][119:16], ecc_vectors[i][15:0]) != ecc_vectors[i]
            || decoded.status != CLEAN)
          report_error($sformatf("reference code of %h differs from tb/vectors/ecc.hex", ecc_vectors[i]));
        count++;
      end
      if (count < 100)
        report_error($sformatf("tb/vectors/ecc.hex gave %0d vectors", count));

      // every single flip of a word is corrected and every double flip is not
      word = ecc_vectors[count > 0 ? count - 1 : 0];
      for (int i = 0; i < 128; i++) begin
        decoded = emt_code::decode(word ^ (128'(1) << i));
        if (decoded.status != CORRECTED || decoded.data != word[119:0])
          report_error($sformatf("reference decode of %h with bit %0d flipped", word, i));
        decoded = emt_code::decode(word ^ (128'(1) << i) ^ (128'(1) << ((i + 1 + i / 2) % 128)));
        if (decoded.status != UNCORRECTABLE)
          report_error($sformatf("reference decode of %h with two bits flipped", word));
      end
    endtask

    // COMMON STEPS
    static function automatic logic [15:0] random_action();
      return 16'($urandom_range(1, 65535));
    endfunction

    static function automatic int free_way(int bank, int bucket);
      for (int way = 0; way < WAYS; way++)
        if (model.words[bank][bucket][way] == '0)
          return way;
      return $urandom_range(WAYS - 1);
    endfunction

    static task automatic insert_random(input int bank);
      logic [103:0] key;
      int bucket;
      key = random_key();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, free_way(bank, bucket), key, random_action());
    endtask

    static function automatic void clear_damage();
      for (int bank = 0; bank < BANKS; bank++)
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          damaged[bank][bucket] = 1'b0;
    endfunction

    // Planted errors in running traffic make the error counters and the log timing dependent.
    static function automatic void errors_in_traffic();
      status_exact = 1'b0;
      repair_exact = 1'b0;
      log_mode = LOG_UNCHECKED;
    endfunction

    // Only into a consistent row and a clean word, so that a repair in either order leaves the same results.
    static task automatic plant_parity(input int bank, input int bucket, input int bit_index);
      if (damaged[bank][bucket])
        return;
      errors_in_traffic();
      damaged[bank][bucket] = 1'b1;
      row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << bit_index));
    endtask

    static task automatic plant_single(input int bank, input int bucket, input int way, input int bit_index);
      if (emt_code::decode(model.words[bank][bucket][way]).status != CLEAN)
        return;
      errors_in_traffic();
      key_raw(bank, bucket, way, model.words[bank][bucket][way] ^ (128'(1) << bit_index));
    endtask

    static task automatic check_placed(input int count, input string what);
      placed_t entry;
      for (int i = 0; i < count && placed.size() > 0; i++) begin
        entry = placed[$urandom_range(placed.size() - 1)];
        check_way(entry.bank, entry.bucket, entry.way, !damaged[entry.bank][entry.bucket], what);
      end
    endtask

    static task automatic look_up_placed(input string what);
      result_t result;
      bit lost;
      for (int i = 0; i < placed.size(); i++) begin
        lookup(placed[i].key, result, lost);
        if (lost)
          report_error($sformatf("%s: lookup of %h got no result", what, placed[i].key));
      end
    endtask

    static task automatic read_counter(input int index, output logic [31:0] value);
      reg_read(LOOKUPS + 16'(index), value);
    endtask

    // WORKLOAD
    // 15 requests in every 16 cycles with inserts, deletes, planted errors and their repairs running
    static task automatic test_workload();
      longint window_start;
      realtime start_ns;
      int step;
      logic [31:0] value;
      placed_t entry;

      hold_idle_payload = 1'b1;
      hit_percent = 75;
      old_percent = 15;
      zero_percent = 2;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      for (int i = 0; i < 16; i++)
        insert_random(i % BANKS);

      @(negedge clk);
      #0.01;
      // counted from the next falling edge on
      window_start = cycle + 1;
      measure_end = window_start + WINDOW_CYCLES;
      start_ns = $realtime + clk_period_ns;
      measure_results = 0;
      latency_min = 1000;
      latency_max = 0;
      measure_on = 1'b1;
      step = 0;
      while (cycle < measure_end) begin
        case (step % 8)
          0, 4: insert_random($urandom_range(BANKS - 1));
          1: begin
            entry = placed[$urandom_range(placed.size() - 1)];
            plant_parity(entry.bank, entry.bucket, 16 * $urandom_range(WAYS - 1) + $urandom_range(15));
          end
          2: begin
            entry = placed[$urandom_range(placed.size() - 1)];
            delete_entry(entry.bank, entry.bucket, entry.way);
          end
          3: begin
            entry = placed[$urandom_range(placed.size() - 1)];
            plant_single(entry.bank, entry.bucket, entry.way, $urandom_range(127));
          end
          5: check_placed(1, "workload");
          6: check_hash(random_key(), "workload");
          default: insert_random($urandom_range(BANKS - 1));
        endcase
        step++;
      end
      wait (cycle >= measure_end);
      wait_cycles(LATENCY + 2);
      measure_on = 1'b0;
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", measure_end_ns);
      if (measure_results * 16 % WINDOW_CYCLES == 0)
        $display("FIGURE lookups_per_16_cycles %0d", measure_results * 16 / WINDOW_CYCLES);
      else
        $display("FIGURE lookups_per_16_cycles %0.3f", real'(measure_results) * 16.0 / real'(WINDOW_CYCLES));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (measure_results * 16 < 15 * WINDOW_CYCLES)
        report_error($sformatf("%0d results in %0d cycles, fewer than 15 in 16", measure_results, WINDOW_CYCLES));
      if (latency_min != LATENCY || latency_max != LATENCY)
        report_error($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));

      settle();
      check_counters("workload");
      read_counter(C_PARITY, value);
      if (value == 0)
        report_error("workload: no parity error was counted");
      read_counter(C_REPAIRS, value);
      if (value == 0)
        report_error("workload: no repair was queued");
      look_up_placed("workload");
      settle();
      check_placed(3, "workload end");
    endtask

    // RANDOM TRAFFIC
    static task automatic test_random();
      placed_t entry;
      logic [103:0] key;
      logic [15:0] actions [3];
      int bank;
      int bucket;
      int way;

      hit_percent = 55;
      old_percent = 15;
      zero_percent = 10;
      traffic_percent = 70;
      traffic_mode = TRAFFIC_RANDOM;
      for (int i = 0; i < 8; i++)
        insert_random(i);

      // DUPLICATE KEYS
      // one key in ways 1 and 2 of a bucket and in another bank: the lower way, then the lower bank wins
      key = random_key();
      actions = '{random_action(), random_action(), random_action()};
      insert_entry(3, 2, key, actions[0]);
      insert_entry(3, 1, key, actions[1]);
      expect_lookup_result(key, 1'b1, actions[1], 1'b0, "key in ways 1 and 2");
      insert_entry(1, 3, key, actions[2]);
      expect_lookup_result(key, 1'b1, actions[2], 1'b0, "key in banks 1 and 3");
      delete_entry(1, int'(emt_code::bucket_index(1, key)), 3);
      delete_entry(3, int'(emt_code::bucket_index(3, key)), 1);
      expect_lookup_result(key, 1'b1, actions[0], 1'b0, "after deleting the lower copies");

      // RANDOM OPERATIONS
      for (int step = 0; step < 48; step++) begin
        case ($urandom_range(11))
          0, 1: insert_random($urandom_range(BANKS - 1));
          2: begin
            // the same key twice in one bucket, the lower way must win
            entry = placed[$urandom_range(placed.size() - 1)];
            way = $urandom_range(WAYS - 1);
            if (way != entry.way)
              insert_entry(entry.bank, way, entry.key, random_action());
          end
          3: begin
            // the same key in another bank, the lower bank must win
            entry = placed[$urandom_range(placed.size() - 1)];
            bank = $urandom_range(BANKS - 1);
            bucket = int'(emt_code::bucket_index(bank, entry.key));
            insert_entry(bank, free_way(bank, bucket), entry.key, random_action());
          end
          4: begin
            // a different key with the same bucket and fingerprint
            entry = placed[$urandom_range(placed.size() - 1)];
            key = entry.key ^ emt_code::twin_delta(entry.bank, $urandom_range(60));
            insert_entry(entry.bank, free_way(entry.bank, entry.bucket), key, random_action());
          end
          5, 6: begin
            entry = placed[$urandom_range(placed.size() - 1)];
            delete_entry(entry.bank, entry.bucket, entry.way);
          end
          7: begin
            entry = placed[$urandom_range(placed.size() - 1)];
            plant_parity(entry.bank, entry.bucket, $urandom_range(63));
          end
          8: begin
            entry = placed[$urandom_range(placed.size() - 1)];
            plant_single(entry.bank, entry.bucket, entry.way, $urandom_range(127));
          end
          9: check_placed(1, "random");
          10: check_hash(random_key(), "random");
          default: begin
            traffic_percent = $urandom_range(20, 100);
            wait_cycles($urandom_range(50, 300));
          end
        endcase
        if (placed.size() < 4)
          insert_random($urandom_range(BANKS - 1));
      end

      settle();
      check_counters("random");
      look_up_placed("random");
      expect_lookup_result('0, 1'b0, 16'h0, 1'b0, "random zero key");
      settle();
      check_placed(4, "random end");
      check_counters("random end");
    endtask

    // PLANTED ERRORS
    static function automatic logic [103:0] key_in_bucket(int bank, int bucket);
      return emt_code::key_for_bucket(bank, 8'(bucket), random_key());
    endfunction

    static function automatic bit bucket_empty(int bank, int bucket);
      if (model.rows[bank][bucket] != '0)
        return 1'b0;
      for (int way = 0; way < WAYS; way++)
        if (model.words[bank][bucket][way] != '0)
          return 1'b0;
      return 1'b1;
    endfunction

    static function automatic bit bucket_uncorrectable(int bank, int bucket);
      for (int way = 0; way < WAYS; way++)
        if (emt_code::decode(model.words[bank][bucket][way]).status == UNCORRECTABLE)
          return 1'b1;
      return 1'b0;
    endfunction

    // An uncorrectable word sets the error flag of every lookup that reads its bucket, so a
    // section that expects a fixed flag takes a key whose buckets hold none in any bank.
    static function automatic logic [103:0] clean_key();
      logic [103:0] key;
      bit clean;
      do begin
        key = random_key();
        clean = 1'b1;
        for (int bank = 0; bank < BANKS; bank++)
          if (bucket_uncorrectable(bank, int'(emt_code::bucket_index(bank, key))))
            clean = 1'b0;
      end while (!clean);
      return key;
    endfunction

    static function automatic logic [127:0] double_error(logic [127:0] word);
      int first;
      int second;
      first = $urandom_range(127);
      second = (first + $urandom_range(1, 127)) % 128;
      return word ^ (128'(1) << first) ^ (128'(1) << second);
    endfunction

    static task automatic settle_and_check(input string what);
      settle();
      check_counters(what);
      check_log(what);
    endtask

    static task automatic test_errors();
      logic [103:0] key;
      logic [103:0] second_key;
      logic [15:0] action;
      logic [15:0] second_action;
      logic [127:0] word;
      int bank;
      int bucket;
      int bit_positions [3];
      logic [7:0] way_buckets [BANKS];
      logic [103:0] third_key;
      int bit_index;
      bit shared_bucket;
      result_t result;
      bit lost;

      // EVERY WAY OF EVERY BANK
      // The same key in one way of every bank, so that each lookup reads a word in that way
      // of all eight banks: first with a single-bit error, then with a parity error in the
      // same rows, then with a double error. The fingerprints 1555 and 2AAA set and clear
      // every fingerprint bit in the rebuild of each way.
      for (int way = 0; way < WAYS; way++) begin
        key = emt_code::key_for_raw_fp((way % 2 == 0) ? 14'h1555 : 14'h2AAA, random_key());
        action = random_action();
        for (bank = 0; bank < BANKS; bank++) begin
          way_buckets[bank] = emt_code::bucket_index(bank, key);
          insert_entry(bank, way, key, action);
        end
        expect_lookup_result(key, 1'b1, action, 1'b0, $sformatf("copy in way %0d of every bank", way));

        word = emt_code::make_word(key, action) ^ (128'(1) << $urandom_range(127));
        for (bank = 0; bank < BANKS; bank++)
          key_raw(bank, way_buckets[bank], way, word);
        expect_lookup_result(key, 1'b1, action, 1'b0, $sformatf("corrected word in way %0d", way));
        settle_and_check($sformatf("corrected word in way %0d of every bank", way));
        check_way(0, way_buckets[0], way, 1'b1, "READ of a corrected word");

        bit_index = $urandom_range(63);
        for (bank = 0; bank < BANKS; bank++)
          row_raw(bank, way_buckets[bank], model.rows[bank][way_buckets[bank]] ^ (64'(1) << bit_index));
        expect_lookup_result(key, 1'b1, action, 1'b0, $sformatf("parity error beside way %0d", way));
        settle_and_check($sformatf("parity error beside a corrected word in way %0d", way));

        word = double_error(emt_code::make_word(key, action));
        for (bank = 0; bank < BANKS; bank++)
          key_raw(bank, way_buckets[bank], way, word);
        expect_lookup_result(key, 1'b0, 16'h0, 1'b1, $sformatf("double error in way %0d", way));
        settle_and_check($sformatf("double error in way %0d of every bank", way));
        expect_lookup_result(key, 1'b0, 16'h0, 1'b1, $sformatf("double error in way %0d behind FFFF", way));
        for (int i = 0; i < 6; i++) begin
          lookup(random_key(), result, lost);
          if (lost)
            report_error("lookup after a double error got no result");
        end
        settle_and_check($sformatf("lookups after a double error in way %0d", way));
        bank = $urandom_range(BANKS - 1);
        check_way(bank, way_buckets[bank], way, 1'b1, "READ of an uncorrectable word");

        for (bank = 0; bank < BANKS; bank++)
          delete_entry(bank, way_buckets[bank], way);
        expect_lookup_result(key, 1'b0, 16'h0, 1'b0, $sformatf("after deleting way %0d of every bank", way));
      end
      settle_and_check("every way of every bank");
      clear_counters();

      // REPAIRS THAT LOG AN UNCORRECTABLE WORD
      // A double error in way 1 of every bank behind a valid digest, written back before
      // each lookup, so that every lookup makes each bank repair the row and log the word.
      // The lookups come at scattered cycles, so the rebuild reads meet the beats that
      // collect entries in many different slots.
      key = clean_key();
      action = random_action();
      for (bank = 0; bank < BANKS; bank++)
        insert_entry(bank, 1, key, action);
      word = double_error(emt_code::make_word(key, action));
      for (bank = 0; bank < BANKS; bank++)
        key_raw(bank, int'(emt_code::bucket_index(bank, key)), 1, word);
      set_register(ROW0, {emt_code::digest(emt_code::fingerprint(key)), 16'h0});
      set_register(ROW1, 32'h0);
      for (int round = 0; round < 24; round++) begin
        for (bank = 0; bank < BANKS; bank++)
          start_command(OP_ROW_RAW, bank, int'(emt_code::bucket_index(bank, key)), 0);
        end_batch("digest rows written back");
        wait_cycles($urandom_range(15));
        expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "double error behind a valid digest");
        settle();
      end
      settle_and_check("repairs that log an uncorrectable word");
      for (bank = 0; bank < BANKS; bank++)
        delete_entry(bank, int'(emt_code::bucket_index(bank, key)), 1);
      settle_and_check("after the repairs that log");
      clear_counters();

      // SINGLE-BIT ERRORS
      // in the action, in the key and in the check bits, each logged on every lookup that reads it
      bank = 2;
      key = clean_key();
      action = random_action();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 1, key, action);
      word = model.words[bank][bucket][1];
      bit_positions = '{5, 60, 124};
      foreach (bit_positions[i]) begin
        key_raw(bank, bucket, 1, word ^ (128'(1) << bit_positions[i]));
        expect_lookup_result(key, 1'b1, action, 1'b0, "single-bit error");
        settle_and_check("single-bit error, first lookup");
        expect_lookup_result(key, 1'b1, action, 1'b0, "single-bit error again");
        settle_and_check("single-bit error, second lookup");
        check_way(bank, bucket, 1, 1'b1, "single-bit error");
      end
      key_raw(bank, bucket, 1, word);

      // DR-3 PARITY ERROR THEN IDLE CYCLES
      bank = 4;
      key = clean_key();
      action = random_action();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 2, key, action);
      row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << (16 * 3 + 7)));
      expect_lookup_result(key, 1'b1, action, 1'b0, "parity error");
      settle_and_check("DR-3 parity error and idle cycles");
      check_way(bank, bucket, 2, 1'b1, "DR-3 repaired row");
      check_way(bank, bucket, 3, 1'b1, "DR-3 repaired row");
      expect_lookup_result(key, 1'b1, action, 1'b0, "after the repair");
      settle_and_check("after the parity repair");

      // PARITY ERRORS UNDER BACK-TO-BACK LOOKUPS
      for (int i = 0; i < 3; i++) begin
        bank = 2 * i + 1;
        key = random_key();
        bucket = int'(emt_code::bucket_index(bank, key));
        insert_entry(bank, i, key, random_action());
        row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << (16 * i + 14)));
      end
      hit_percent = 100;
      old_percent = 0;
      zero_percent = 0;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      wait_cycles(160);
      settle();
      for (int i = 0; i < 3; i++) begin
        placed_t entry;
        entry = placed[placed.size() - 3 + i];
        check_way(entry.bank, entry.bucket, entry.way, 1'b1, "repair under traffic");
      end
      // which lookups found the errors depends on when the repairs were written
      begin
        logic [31:0] parity_count;
        logic [31:0] repair_count;
        logic [31:0] dropped_count;
        read_counter(C_PARITY, parity_count);
        read_counter(C_REPAIRS, repair_count);
        read_counter(C_DROPPED, dropped_count);
        if (repair_count < 3 || parity_count < repair_count + dropped_count)
          report_error($sformatf("repair under traffic: %0d parity errors, %0d repairs, %0d dropped", parity_count,
                                 repair_count, dropped_count));
      end
      check_log("repair under traffic");
      clear_counters();

      // A SECOND REPAIR IN ONE BANK IS DROPPED
      // Both keys are in every bank, so lookups in two consecutive cycles find parity errors
      // in two rows of each bank and every bank drops the second repair.
      key = random_key();
      do begin
        second_key = random_key();
        shared_bucket = 1'b0;
        for (bank = 0; bank < BANKS; bank++)
          if (emt_code::bucket_index(bank, second_key) == emt_code::bucket_index(bank, key))
            shared_bucket = 1'b1;
      end while (shared_bucket);
      do begin
        third_key = random_key();
        shared_bucket = 1'b0;
        for (bank = 0; bank < BANKS; bank++)
          if (emt_code::bucket_index(bank, third_key) == emt_code::bucket_index(bank, key)
              || emt_code::bucket_index(bank, third_key) == emt_code::bucket_index(bank, second_key))
            shared_bucket = 1'b1;
      end while (shared_bucket);
      for (bank = 0; bank < BANKS; bank++) begin
        insert_entry(bank, 0, key, random_action());
        insert_entry(bank, 1, second_key, random_action());
      end

      // A corrected entry in way 2 is held in every bank when the parity entries arrive,
      // and the held entry must come out as it was made.
      action = random_action();
      for (bank = 0; bank < BANKS; bank++)
        insert_entry(bank, 2, third_key, action);
      word = emt_code::make_word(third_key, action) ^ (128'(1) << $urandom_range(127));
      for (bank = 0; bank < BANKS; bank++)
        key_raw(bank, int'(emt_code::bucket_index(bank, third_key)), 2, word);
      for (bank = 0; bank < BANKS; bank++) begin
        bucket = int'(emt_code::bucket_index(bank, key));
        row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << 40));
        bucket = int'(emt_code::bucket_index(bank, second_key));
        row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << 2));
      end
      settle();
      schedule_lookup(third_key, cycle + 3);
      schedule_lookup(key, cycle + 4);
      schedule_lookup(second_key, cycle + 5);
      // no slot is free between the three lookups, so each bank keeps the corrected entry
      settle();
      for (bank = 0; bank < BANKS; bank++) begin
        forget_log_entry(log_value(bank, emt_code::bucket_index(bank, key), 0, KIND_PARITY));
        forget_log_entry(log_value(bank, emt_code::bucket_index(bank, second_key), 0, KIND_PARITY));
      end
      settle_and_check("dropped repair");
      look_up_placed("after the dropped repair");
      settle_and_check("repair after the dropped one");
      for (int i = 0; i < 2; i++) begin
        bank = (i == 0) ? 0 : $urandom_range(1, BANKS - 1);
        bucket = int'(emt_code::bucket_index(bank, second_key));
        check_way(bank, bucket, 1, 1'b1, "row repaired after the dropped repair");
        bucket = int'(emt_code::bucket_index(bank, key));
        check_way(bank, bucket, 0, 1'b1, "row repaired after the dropped repair");
      end

      // DOUBLE ERROR REPAIRED TO THE WILDCARD
      bank = 1;
      key = clean_key();
      action = random_action();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 0, key, action);
      key_raw(bank, bucket, 0, double_error(model.words[bank][bucket][0]));
      expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "double error");
      settle_and_check("double error, first lookup");
      check_way(bank, bucket, 0, 1'b1, "double error repaired");
      for (int i = 0; i < 3; i++)
        expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "double error, wildcard");
      second_key = key_in_bucket(bank, bucket);
      second_action = random_action();
      insert_entry(bank, 2, second_key, second_action);
      expect_lookup_result(second_key, 1'b1, second_action, 1'b1, "hit beside an uncorrectable way");
      settle_and_check("double error, later lookups");

      // DR-5 REBUILD BY AN INSERT INTO ANOTHER WAY
      bank = 5;
      key = clean_key();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 1, key, random_action());
      key_raw(bank, bucket, 1, double_error(model.words[bank][bucket][1]));
      second_key = key_in_bucket(bank, bucket);
      second_action = random_action();
      insert_entry(bank, 3, second_key, second_action);
      settle_and_check("DR-5 insert rebuild");
      check_way(bank, bucket, 1, 1'b1, "DR-5 insert rebuild");
      for (int i = 0; i < 4; i++) begin
        expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "DR-5 after insert");
        expect_lookup_result(second_key, 1'b1, second_action, 1'b1, "DR-5 other way");
      end
      settle_and_check("DR-5 insert rebuild, lookups");

      // DR-5 REBUILD BY A PARITY REPAIR
      bank = 6;
      key = clean_key();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 1, key, random_action());
      key_raw(bank, bucket, 1, double_error(model.words[bank][bucket][1]));
      row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << (16 * 2 + 3)));
      expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "DR-5 parity route");
      settle_and_check("DR-5 parity repair");
      check_way(bank, bucket, 1, 1'b1, "DR-5 parity repair");
      for (int i = 0; i < 4; i++)
        expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "DR-5 after the parity repair");
      settle_and_check("DR-5 parity repair, lookups");

      // DR-5 REBUILD BY THE REBUILD COMMAND
      bank = 7;
      key = clean_key();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 0, key, random_action());
      key_raw(bank, bucket, 0, double_error(model.words[bank][bucket][0]));
      command(OP_REBUILD, bank, bucket, 0, "REBUILD");
      settle_and_check("REBUILD over an uncorrectable word");
      check_way(bank, bucket, 0, 1'b1, "REBUILD over an uncorrectable word");
      expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "after REBUILD");
      settle_and_check("after REBUILD");

      // DR-6 ZERO KEY WITH A PARITY ERROR IN ITS BUCKET
      // the zero key's bucket is 0 in every bank; bank 3 also holds a real entry there and bank 5 a deleted one
      // Clear the counters first, because the repeated lookups after the dropped repair meet their own held
      // repair and leave the error and repair counters unchecked until a clear.
      clear_counters();

      // An uncorrectable word that a section above left in bucket 0 would set the error flag.
      for (bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++)
          if (emt_code::decode(model.words[bank][0][way]).status == UNCORRECTABLE)
            delete_entry(bank, 0, way);

      key = key_in_bucket(3, 0);
      insert_entry(3, 2, key, random_action());
      key = key_in_bucket(5, 0);
      insert_entry(5, 1, key, random_action());
      delete_entry(5, 0, 1);
      for (bank = 0; bank < BANKS; bank++)
        row_raw(bank, 0, model.rows[bank][0] ^ (64'(1) << (16 * (bank % WAYS) + 15)));
      expect_lookup_result('0, 1'b0, 16'h0, 1'b0, "DR-6 zero key, every bank");
      settle_and_check("DR-6 zero key, every bank");
      for (bank = 0; bank < BANKS; bank++) begin
        row_raw(bank, 0, model.rows[bank][0] ^ (64'(1) << (16 * ((bank + 1) % WAYS) + 9)));
        expect_lookup_result('0, 1'b0, 16'h0, 1'b0, $sformatf("DR-6 zero key, bank %0d", bank));
        settle();
        check_counters($sformatf("DR-6 zero key, bank %0d alone", bank));
      end
      check_counters("DR-6 zero key, bank by bank");
      check_log("DR-6 zero key, bank by bank");

      // ERROR FLAG BY BANK PRIORITY
      // an uncorrectable copy in bank 1 above a hit in bank 3 sets the flag, one in bank 5 below a hit in bank 2 does not
      key = clean_key();
      action = random_action();
      insert_entry(1, 0, key, random_action());
      insert_entry(3, 0, key, action);
      bucket = int'(emt_code::bucket_index(1, key));
      key_raw(1, bucket, 0, double_error(model.words[1][bucket][0]));
      expect_lookup_result(key, 1'b1, action, 1'b1, "error in a higher bank");
      settle();
      second_key = clean_key();
      second_action = random_action();
      insert_entry(2, 1, second_key, second_action);
      insert_entry(5, 1, second_key, random_action());
      bucket = int'(emt_code::bucket_index(5, second_key));
      key_raw(5, bucket, 1, double_error(model.words[5][bucket][1]));
      expect_lookup_result(second_key, 1'b1, second_action, 1'b0, "error in a lower bank");
      settle();
      key = clean_key();
      insert_entry(6, 3, key, random_action());
      bucket = int'(emt_code::bucket_index(6, key));
      key_raw(6, bucket, 3, double_error(model.words[6][bucket][3]));
      expect_lookup_result(key, 1'b0, 16'h0, 1'b1, "error on a miss");
      settle_and_check("error flag by bank priority");

      // LOG ENTRIES HELD ACROSS KEY WRITES
      // A key with a lasting single-bit error in every bank logs an entry in each bank on
      // every lookup of it. At 15 lookups in 16 cycles the top has few free slots to collect
      // the entries, so key writes into a bank can find its entry held. Their check bits end
      // in F, which is also the cmd_fp[3:0] of a beat 15, and no entry may vanish.
      key = random_key();
      action = random_action();
      for (bank = 0; bank < BANKS; bank++)
        insert_entry(bank, 0, key, action);
      word = emt_code::make_word(key, action) ^ (128'(1) << $urandom_range(127));
      for (bank = 0; bank < BANKS; bank++)
        key_raw(bank, int'(emt_code::bucket_index(bank, key)), 0, word);
      do begin
        second_key = random_key();
        second_action = random_action();
        word = emt_code::make_word(second_key, second_action);
      end while (word[123:120] != 4'hF);
      settle_and_check("before key writes under traffic");
      focus_key = key;
      focus_percent = 3;
      hit_percent = 0;
      old_percent = 0;
      zero_percent = 0;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      wait_cycles(200);
      for (int round = 0; round < 2; round++)
        for (bank = 0; bank < BANKS; bank++) begin
          bucket = int'(emt_code::bucket_index(bank, key) ^ 8'(1 + round));
          key_raw(bank, bucket, 3, word);
          wait_cycles($urandom_range(20, 90));
        end
      traffic_stop();
      focus_percent = 0;
      settle_and_check("log entries held across key writes");

      // REPAIR READ WAITS FOR A FREE SLOT
      // A parity error in one bank, then lookups in the next eight cycles of two keys held
      // in other buckets of that bank. The repair has its row waiting from the cycle after
      // the first lookup's status, and must not take the digest port of any of these lookups.
      for (bank = 0; bank < BANKS; bank++) begin
        logic [103:0] followers [2];
        int follower_buckets [2];
        longint stamp;
        do begin
          key = random_key();
          bucket = int'(emt_code::bucket_index(bank, key));
        end while (!bucket_empty(bank, bucket));
        for (int i = 0; i < 2; i++)
          do begin
            followers[i] = random_key();
            follower_buckets[i] = int'(emt_code::bucket_index(bank, followers[i]));
          end while (!bucket_empty(bank, follower_buckets[i]) || follower_buckets[i] == bucket
                     || (i == 1 && follower_buckets[1] == follower_buckets[0]));
        insert_entry(bank, 0, key, random_action());
        for (int i = 0; i < 2; i++)
          insert_entry(bank, $urandom_range(WAYS - 1), followers[i], random_action());
        row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << $urandom_range(63)));
        stamp = cycle + 8;
        schedule_lookup(key, stamp);
        for (int i = 1; i <= 8; i++)
          schedule_lookup(followers[i % 2], stamp + longint'(i));
        settle_and_check($sformatf("repair behind lookups in bank %0d", bank));
      end

      // NEW LOG ENTRY IN THE CYCLE OF THE BEAT THAT COLLECTS THE HELD ONE
      // Eight keys, each in way 1 of an empty bucket in every bank, with a double error in
      // the word and a parity error in way 0 of the digest row. A lookup of one key logs the
      // parity entry in every bank, and the repair reads the row in the next slot and logs
      // way 1. With no traffic that slot is the beat that polls one bank, which must return
      // the parity entry and keep the new one whole. The poll moves on by one bank in every
      // cycle that does not follow a request, so lookups 2 modulo 8 cycles apart meet the
      // next bank each time.
      begin
        logic [103:0] keys [8];
        logic [7:0] buckets [8][BANKS];
        longint stamp;
        longint gap;
        bit clash;
        for (int i = 0; i < 8; i++) begin
          do begin
            keys[i] = random_key();
            clash = 1'b0;
            for (bank = 0; bank < BANKS; bank++) begin
              buckets[i][bank] = emt_code::bucket_index(bank, keys[i]);
              if (!bucket_empty(bank, int'(buckets[i][bank])))
                clash = 1'b1;
              for (int j = 0; j < i; j++)
                if (buckets[j][bank] == buckets[i][bank])
                  clash = 1'b1;
            end
          end while (clash);
          word = double_error(emt_code::make_word(keys[i], random_action()));
          set_key(word[119:16]);
          set_register(DATA, {8'h0, word[127:120], word[15:0]});
          for (bank = 0; bank < BANKS; bank++)
            start_command(OP_KEY_RAW, bank, int'(buckets[i][bank]), 1);
          end_batch("double errors in way 1");
          set_register(ROW0, {emt_code::digest(emt_code::fingerprint(keys[i])), 16'h0001});
          set_register(ROW1, 32'h0);
          for (bank = 0; bank < BANKS; bank++)
            start_command(OP_ROW_RAW, bank, int'(buckets[i][bank]), 0);
          end_batch("parity errors in way 0");
        end
        settle_and_check("before the entries that meet their beat");

        // no table command may run from here on, since its slots would not move the poll
        stamp = cycle;
        for (int i = 0; i < 8; i++) begin
          gap = cycle + 16 - stamp - 2;
          stamp = stamp + 2 + 8 * ((gap + 7) / 8);
          schedule_lookup(keys[i], stamp);
          settle_and_check($sformatf("entries that meet their beat, key %0d", i));
        end
      end
    endtask

    // CODE COLUMNS
    // Every data bit is corrected in every way of every bank. A run takes the bits of the
    // parity of its seed, so the runs with seeds 1 and 2 cover all 120 columns in all 32 key
    // memories.
    static task automatic test_ecc();
      logic [103:0] stored_key;
      logic [103:0] key;
      logic [15:0] action;
      logic [7:0] buckets [BANKS];
      logic [7:0] check;
      logic [63:0] row;
      int bucket;
      int first_bit;

      first_bit = seed % 2;
      stored_key = random_key();
      for (int bank = 0; bank < BANKS; bank++)
        buckets[bank] = emt_code::bucket_index(bank, stored_key);

      // ACTION BITS
      // A key of its own in each way, so that its lookup is answered by that way alone. The
      // insert's rebuild writes the digest, with fingerprint 2AAA or 1555 by way and seed.
      for (int bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++) begin
          do
            key = emt_code::key_for_raw_fp(((way + seed) % 2 == 0) ? 14'h2AAA : 14'h1555, random_key());
          while (emt_code::bucket_index(bank, key) == buckets[bank]);
          action = random_action();
          bucket = int'(emt_code::bucket_index(bank, key));
          insert_entry(bank, way, key, action);
          expect_lookup_result(key, 1'b1, action, 1'b0, $sformatf("rebuilt digest, bank %0d way %0d", bank, way));
          for (int bit_index = first_bit; bit_index < 16; bit_index += 2) begin
            key_raw(bank, bucket, way, emt_code::make_word(key, action) ^ (128'(1) << bit_index));
            expect_lookup_result(key, 1'b1, action, 1'b0,
                                 $sformatf("action bit %0d corrected, bank %0d way %0d", bit_index, bank, way));
          end
        end
      settle_and_check("action bits");

      // KEY BITS
      // Every way of the stored key's bucket in every bank holds the stored key with the
      // check bits of a key one bit away. The correct decode gives that other key, so a lookup
      // of the stored key must miss, and a column that is not corrected makes it hit.
      action = random_action();
      row = {4{emt_code::digest(emt_code::fingerprint(stored_key))}};
      set_register(ROW0, row[31:0]);
      set_register(ROW1, row[63:32]);
      for (int bank = 0; bank < BANKS; bank++)
        start_command(OP_ROW_RAW, bank, buckets[bank], 0);
      end_batch("digest rows of the stored key");
      set_key(stored_key);
      for (int bit_index = 16 + first_bit; bit_index < 120; bit_index += 2) begin
        check = emt_code::check_bits({stored_key ^ (104'(1) << (bit_index - 16)), action});
        set_register(DATA, {8'h0, check, action});
        for (int bank = 0; bank < BANKS; bank++)
          for (int way = 0; way < WAYS; way++)
            start_command(OP_KEY_RAW, bank, buckets[bank], way);
        end_batch($sformatf("key bit %0d", bit_index - 16));
        expect_lookup_result(stored_key, 1'b0, 16'h0, 1'b0, $sformatf("key bit %0d corrected", bit_index - 16));
      end
      settle_and_check("key bits");

      // READ UNDER TRAFFIC
      hit_percent = 60;
      old_percent = 0;
      zero_percent = 5;
      traffic_percent = 60;
      traffic_mode = TRAFFIC_RANDOM;
      for (int bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++)
          check_way(bank, buckets[bank], way, 1'b1, "READ of a planted word under traffic");
      traffic_stop();
      settle_and_check("READ under traffic");
    endtask

    // REGISTER PORT
    static task automatic expect_zero_registers(input string what, input bit skip_command = 1'b0);
      logic [15:0] zero_addresses [16];
      settle();
      zero_addresses = '{KEY0, KEY1, KEY2, KEY3, DATA, ROW0, ROW1, CMD, CMD_STATUS,
                         RES0, 16'h0021, 16'h0022, 16'h0023, RES4, LOG_STATUS, LOG_DATA};
      expect_reg(ID, ID_VALUE, what);
      expect_reg(CONFIG, CONFIG_VALUE, what);
      foreach (zero_addresses[i])
        if (!skip_command || (zero_addresses[i] != CMD && zero_addresses[i] != CMD_STATUS))
          expect_reg(zero_addresses[i], 32'h0, what);
      check_counters(what);
    endtask

    static task automatic test_regs();
      logic [15:0] rw_addresses [7];
      int unused_opcodes [3];
      logic [103:0] second_key;
      logic [15:0] second_action;
      logic [63:0] row;
      logic [31:0] rw_masks [7];
      logic [15:0] unlisted [14];
      logic [15:0] read_only [18];
      logic [31:0] previous [18];
      logic [31:0] value;
      logic [31:0] pattern;
      logic [31:0] insert_value;
      logic [103:0] key;
      logic [15:0] action;
      int bank;
      int bucket;

      // RESET VALUES
      expect_zero_registers("reset value");

      // READ-WRITE REGISTERS
      rw_addresses = '{KEY0, KEY1, KEY2, KEY3, DATA, ROW0, ROW1};
      unused_opcodes = '{0, 9, 15};
      rw_masks = '{32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h000000FF, 32'h00FFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
      for (int round = 0; round < 3; round++)
        foreach (rw_addresses[i]) begin
          pattern = (round == 0) ? 32'hFFFFFFFF : (round == 1) ? $urandom : ~shadow[i];
          reg_write(rw_addresses[i], pattern);
          shadow[i] = pattern & rw_masks[i];
          shadow_known[i] = 1'b1;
          expect_reg(rw_addresses[i], pattern & rw_masks[i], "read-write register");
        end
      foreach (rw_addresses[i])
        expect_reg(rw_addresses[i], shadow[i], "read-write register, kept");

      // UNUSED OPCODE AND CMD READ-BACK
      // the write sets every unused bit of CMD as well, which reads back 0
      foreach (unused_opcodes[i]) begin
        insert_value = command_value(unused_opcodes[i], 5, 8'hA3, 2);
        reg_write(CMD, insert_value | 32'hFFFC_0080);
        expect_reg(CMD_STATUS, 32'h0, "unused opcode");
        expect_reg(CMD, insert_value, "CMD read-back");
      end

      // UNLISTED ADDRESSES
      unlisted = '{16'h0002, 16'h000F, 16'h0017, 16'h001A, 16'h001F, 16'h0025, 16'h002F, 16'h0039,
                   16'h003F, 16'h0042, 16'h0100, 16'h1010, 16'h8014, 16'hFFFF};
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hFFFFFFFF);
        expect_reg(unlisted[i], 32'h0, "unlisted address");
      end
      foreach (rw_addresses[i])
        expect_reg(rw_addresses[i], shadow[i], "after writes to unlisted addresses");
      expect_reg(CMD, insert_value, "after writes to unlisted addresses");

      // READ-ONLY REGISTERS
      key = random_key();
      insert_entry(3, 1, key, random_action());
      expect_lookup_result(key, 1'b1, model.words[3][emt_code::bucket_index(3, key)][1][15:0], 1'b0, "read-only setup");
      settle();
      read_only = '{ID, CONFIG, CMD_STATUS, RES0, 16'h0021, 16'h0022, 16'h0023, RES4,
                    16'h0030, 16'h0031, 16'h0032, 16'h0033, 16'h0034, 16'h0035, 16'h0036, 16'h0037,
                    LOG_STATUS, LOG_DATA};
      read_way(3, int'(emt_code::bucket_index(3, key)), 1);
      foreach (read_only[i])
        if (read_only[i] != LOG_DATA)
          reg_read(read_only[i], previous[i]);
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFFFFFF);
        if (read_only[i] != LOG_DATA)
          expect_reg(read_only[i], previous[i], "write to a read-only register");
      end
      expect_reg(LOG_DATA, 32'h0, "write to LOG_DATA");

      // HASH
      for (int i = 0; i < 6; i++)
        check_hash(hash_vectors[i][183:80], "HASH of a vector key");
      check_hash(emt_code::key_for_raw_fp(WILDCARD, random_key()), "HASH of a wildcard key");
      for (int i = 0; i < 4; i++)
        check_hash(random_key(), "HASH of a random key");

      // INSERT, READ AND DELETE
      bank = 6;
      key = emt_code::key_for_raw_fp(WILDCARD, random_key());
      action = random_action();
      bucket = int'(emt_code::bucket_index(bank, key));
      check_way(bank, bucket, 0, 1'b1, "READ of an empty way");
      insert_entry(bank, 2, key, action);
      check_way(bank, bucket, 2, 1'b1, "READ after INSERT");
      if (model.rows[bank][bucket][16*2 +: 16] != emt_code::digest(14'h3FFE))
        report_error("bench: wildcard key digest");
      expect_lookup_result(key, 1'b1, action, 1'b0, "wildcard-fingerprint key");
      delete_entry(bank, bucket, 2);
      check_way(bank, bucket, 2, 1'b1, "READ after DELETE");
      expect_lookup_result(key, 1'b0, 16'h0, 1'b0, "after DELETE");

      // commands other than READ and HASH leave the result registers alone
      insert_entry(bank, 3, key, action);
      read_way(bank, bucket, 3);
      previous[0:4] = read_result;
      delete_entry(bank, bucket, 3);
      key_raw(bank, bucket, 0, model.words[bank][bucket][0]);
      row_raw(bank, bucket, model.rows[bank][bucket]);
      command(OP_REBUILD, bank, bucket, 0, "REBUILD");
      command(11, bank, bucket, 0, "unused opcode");
      for (int i = 0; i < 5; i++)
        expect_reg(RES0 + 16'(i), previous[i], "result registers kept by other commands");

      // ROW_RAW AND KEY_RAW AS GIVEN, THEN REBUILD
      // a digest with good parity and another fingerprint hides the entry until the row is rebuilt
      bank = 2;
      key = random_key();
      action = random_action();
      bucket = int'(emt_code::bucket_index(bank, key));
      insert_entry(bank, 1, key, action);
      row = model.rows[bank][bucket];
      row[16 +: 16] = emt_code::digest(emt_code::fingerprint(key) ^ 14'h1);
      if (row[16 +: 14] == WILDCARD)
        row[16 +: 16] = emt_code::digest(emt_code::fingerprint(key) ^ 14'h2);
      row_raw(bank, bucket, row);
      check_way(bank, bucket, 1, 1'b1, "READ after ROW_RAW");
      expect_lookup_result(key, 1'b0, 16'h0, 1'b0, "entry hidden by ROW_RAW");
      command(OP_REBUILD, bank, bucket, 0, "REBUILD");
      check_way(bank, bucket, 1, 1'b1, "READ after REBUILD");
      expect_lookup_result(key, 1'b1, action, 1'b0, "entry after REBUILD");
      second_key = key_in_bucket(bank, bucket);
      second_action = random_action();
      key_raw(bank, bucket, 1, emt_code::make_word(second_key, second_action));
      expect_lookup_result(key, 1'b0, 16'h0, 1'b0, "old key after KEY_RAW");
      check_way(bank, bucket, 1, 1'b1, "READ after KEY_RAW");
      command(OP_REBUILD, bank, bucket, 0, "REBUILD after KEY_RAW");
      expect_lookup_result(second_key, 1'b1, second_action, 1'b0, "new key after REBUILD");
      for (int i = 0; i < placed.size(); i++)
        if (placed[i].bank == bank && placed[i].bucket == bucket && placed[i].way == 1)
          placed[i].key = second_key;

      // COUNTERS AND COUNTER_CLEAR
      settle();
      for (int i = 0; i < 12; i++)
        expect_lookup_result((i % 3 == 0) ? placed[0].key : random_key(), i % 3 == 0,
                             (i % 3 == 0) ? model.words[placed[0].bank][placed[0].bucket][placed[0].way][15:0] : 16'h0,
                             1'b0, "counting");
      settle();
      check_counters("counters");
      clear_counters();
      check_counters("after COUNTER_CLEAR");
      expect_reg(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");
      for (int i = 0; i < 5; i++)
        expect_lookup_result(random_key(), 1'b0, 16'h0, 1'b0, "counting again");
      settle();
      check_counters("counting after COUNTER_CLEAR");

      // REFUSED ZERO KEY
      key = placed[0].key;
      set_key('0);
      set_register(DATA, 32'h1234);
      command(OP_INSERT, placed[0].bank, placed[0].bucket, placed[0].way, "INSERT of the zero key");
      expect_reg(CMD, shadow[7], "CMD after a refused command");
      check_way(placed[0].bank, placed[0].bucket, placed[0].way, 1'b1, "after a refused INSERT");
      command(OP_HASH, 0, 0, 0, "HASH clears refused");

      // COLLISION
      // a burst with no free slot holds the first command, so the second finds busy set
      key = random_key();
      action = random_action();
      bank = 0;
      bucket = int'(emt_code::bucket_index(bank, key));
      set_key(key);
      set_register(DATA, {16'h0, action});
      hit_percent = 60;
      traffic_after_burst = TRAFFIC_OFF;
      burst_left = 900;
      traffic_mode = TRAFFIC_BURST;
      wait_cycles(20);
      begin
        bit refused;
        model_command(OP_INSERT, bank, bucket, 3, refused);
      end
      insert_value = command_value(OP_INSERT, bank, bucket, 3);
      reg_write(CMD, insert_value);
      reg_write(CMD, command_value(OP_DELETE, bank, bucket, 3));
      expect_reg(CMD_STATUS, 32'h5, "collision while busy");
      expect_reg(CMD, insert_value, "CMD after a collision");
      if (burst_left == 0)
        report_error("bench: the burst ended before the collision was read");
      wait (burst_left == 0);
      wait_not_busy("collision");
      if (last_status != 32'h4)
        report_error($sformatf("CMD_STATUS %h after the held command, expected collision only", last_status));
      shadow[7] = insert_value;
      placed.push_back('{bank, bucket, 3, key});
      drain();
      expect_lookup_result(key, 1'b1, action, 1'b0, "the held command, not the ignored one");
      settle();
      check_counters("after the burst");

      // LOG OVERFLOW AND LOST ENTRIES
      // one key in every bank with a wrong check bit, so every lookup logs eight corrected entries
      key = random_key();
      action = random_action();
      for (bank = 0; bank < BANKS; bank++) begin
        bucket = int'(emt_code::bucket_index(bank, key));
        insert_entry(bank, 0, key, action);
        key_raw(bank, bucket, 0, model.words[bank][bucket][0] ^ (128'(1) << 120));
      end
      settle();
      check_log("before the overflow");
      for (int i = 0; i < 3; i++) begin
        expect_lookup_result(key, 1'b1, action, 1'b0, "log overflow");
        settle();
      end
      expect_reg(LOG_STATUS, {16'd8, 16'd16}, "log full");
      check_log("log overflow");
      expect_reg(LOG_STATUS, {16'd8, 16'd0}, "lost count kept after the log is read");
      check_counters("log overflow");
      expect_lookup_result(key, 1'b1, action, 1'b0, "log entries before COUNTER_CLEAR");
      settle();
      clear_counters();
      check_counters("COUNTER_CLEAR with log entries");
      check_log("COUNTER_CLEAR leaves the log alone");
    endtask

    // RATE RULE
    static task automatic test_rate();
      int lengths [5];
      logic [103:0] key;
      logic [15:0] action;
      logic [31:0] value;
      int bank;
      int bucket;
      placed_t entry;

      for (int i = 0; i < 8; i++)
        insert_random(i);
      hit_percent = 70;
      old_percent = 10;
      zero_percent = 5;

      // 15 IN 16 WITH THE FREE CYCLE ANYWHERE
      traffic_percent = 97;
      traffic_mode = TRAFFIC_RANDOM;
      insert_random(2);
      insert_random(5);
      wait_cycles(1500);
      traffic_stop();
      check_counters("15 in 16");

      // BURSTS OF 16 AND MORE
      lengths = '{16, 17, 31, 48, 200};
      foreach (lengths[i]) begin
        traffic_after_burst = TRAFFIC_OFF;
        burst_left = lengths[i];
        traffic_mode = TRAFFIC_BURST;
        wait (burst_left == 0);
        wait_cycles(3);
      end
      drain();
      check_counters("bursts");

      // MAINTENANCE WAITS FOR A FREE CYCLE
      // a command and a repair stay pending for the whole burst, and every lookup keeps its result
      entry = placed[$urandom_range(placed.size() - 1)];
      row_raw(entry.bank, entry.bucket, model.rows[entry.bank][entry.bucket] ^ (64'(1) << 30));
      errors_in_traffic();
      expect_lookup_result(entry.key, 1'b1, model.words[entry.bank][entry.bucket][entry.way][15:0], 1'b0,
                           "parity error before the burst");
      key = random_key();
      action = random_action();
      bank = entry.bank;
      bucket = int'(emt_code::bucket_index(bank, key));
      set_key(key);
      set_register(DATA, {16'h0, action});
      traffic_after_burst = TRAFFIC_RANDOM;
      traffic_percent = 50;
      burst_left = 800;
      traffic_mode = TRAFFIC_BURST;
      wait_cycles(16);
      begin
        bit refused;
        model_command(OP_INSERT, bank, bucket, free_way(bank, bucket), refused);
        reg_write(CMD, command_value(OP_INSERT, bank, bucket, free_way(bank, bucket)));
      end
      for (int i = 0; i < 6; i++) begin
        reg_read(CMD_STATUS, value);
        if (!value[0])
          report_error($sformatf("CMD_STATUS %h during a burst with no free cycle, expected busy", value));
      end
      if (burst_left == 0)
        report_error("bench: the burst ended before CMD_STATUS was read");
      wait (burst_left == 0);
      wait_not_busy("after the burst");
      placed.push_back('{bank, bucket, free_way(bank, bucket), key});
      expect_lookup_result(key, 1'b1, action, 1'b0, "insert held by the burst");
      expect_lookup_result(entry.key, 1'b1, model.words[entry.bank][entry.bucket][entry.way][15:0], 1'b0,
                           "repair held by the burst");
      settle();
      check_way(entry.bank, entry.bucket, entry.way, 1'b1, "repair after the burst");
      check_counters("maintenance waits");

      // INSERTS UNDER LONG BURSTS
      // Bursts of 100 requests leave a free cycle or two each, so an insert and its rebuild take
      // several bursts. A lookup presented after CMD_STATUS reads busy 0 must see the entry.
      settle();
      hit_percent = 50;
      for (bank = 0; bank < BANKS; bank++) begin
        bit bursts_on;
        key = random_key();
        action = random_action();
        bucket = int'(emt_code::bucket_index(bank, key));
        set_key(key);
        set_register(DATA, {16'h0, action});
        bursts_on = 1'b1;
        fork
          while (bursts_on) begin
            traffic_after_burst = TRAFFIC_OFF;
            burst_left = 100;
            traffic_mode = TRAFFIC_BURST;
            wait (burst_left == 0);
            wait_cycles(2);
          end
          begin
            bit refused;
            int way;
            way = free_way(bank, bucket);
            model_command(OP_INSERT, bank, bucket, way, refused);
            reg_write(CMD, command_value(OP_INSERT, bank, bucket, way));
            shadow[7] = command_value(OP_INSERT, bank, bucket, way);
            wait_not_busy("insert under long bursts");
            placed.push_back('{bank, bucket, way, key});
            expect_lookup_result(key, 1'b1, action, 1'b0, "lookup after busy 0, under long bursts");
            bursts_on = 1'b0;
          end
        join
        traffic_stop();
      end
      settle();
      check_counters("inserts under long bursts");
    endtask

    // MAIN RESET
    static task automatic expect_cleared(input string what, input bit skip_command = 1'b0);
      logic [103:0] key;
      expect_zero_registers(what, skip_command);
      for (int i = 0; i < 6 && old_keys.size() > 0; i++) begin
        key = old_keys[old_keys.size() - 1 - i];
        expect_lookup_result(key, 1'b0, 16'h0, 1'b0, what);
      end
    endtask

    static task automatic fill_table(input int count);
      for (int i = 0; i < count; i++)
        insert_random($urandom_range(BANKS - 1));
    endtask

    static task automatic test_reset_main();
      logic [103:0] key;
      logic [15:0] action;
      logic [31:0] value;
      int last_offset;
      int bank;
      int bucket;
      int way;
      int result_words [4];
      longint request_cycle;
      placed_t entry;

      // MID-TRAFFIC
      fill_table(6);
      set_key(random_key());
      set_register(DATA, 32'h00AB_CDEF);
      hit_percent = 70;
      old_percent = 10;
      zero_percent = 5;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      wait_cycles(200);
      // a reset held longer than its minimum, so that a transfer can start inside it
      fork
        main_reset(LONG_RESET_CYCLES);
        begin
          wait_cycles(10);
          reg_read(KEY0, value);
          if (value != 32'h0)
            report_error($sformatf("KEY0 read across rst_n gives %h, expected the reset value 0", value));
          if (last_ack_cycle < main_fall_stamp + LONG_RESET_CYCLES)
            report_error($sformatf("a transfer was acknowledged in cycle %0d while rst_n was low", last_ack_cycle));
        end
      join
      reg_read(DATA, value);
      if (value != 32'h0)
        report_error($sformatf("DATA after rst_n %h, expected 0", value));
      wait_cycles(100);

      // reset at its minimum length, then a transfer in the first clk_reg cycle after it
      set_key(random_key());
      main_reset(RESET_CYCLES);
      expect_reg(KEY1, 32'h0, "first transfer after rst_n");
      if (last_ack_cycle > main_rise_stamp + 150)
        report_error($sformatf("the first transfer after rst_n waited until cycle %0d", last_ack_cycle - main_rise_stamp));
      traffic_stop();
      check_counters("after a reset in traffic");
      expect_cleared("after a reset in traffic");

      // TABLE COMMAND DURING THE CLEARING SWEEP
      // an INSERT written in the first cycles after rst_n waits with busy set, then survives the sweep
      bank = 3;
      way = 1;
      key = {72'h0, 32'($urandom_range(1, 32'h7FFFFFFF))};
      bucket = int'(emt_code::bucket_index(bank, key));
      main_reset(RESET_CYCLES);
      set_key(key);
      begin
        bit refused;
        model_command(OP_INSERT, bank, bucket, way, refused);
      end
      reg_write(CMD, command_value(OP_INSERT, bank, bucket, way));
      if (last_ack_cycle >= main_rise_stamp + FIRST_CYCLE_AFTER_RESET)
        report_error("bench: the INSERT was not written during the sweep");
      reg_read(CMD_STATUS, value);
      if (last_ack_cycle < main_rise_stamp + SWEEP_CYCLES && value != 32'h1)
        report_error($sformatf("CMD_STATUS %h in cycle %0d after rst_n, expected busy until the sweep ends", value,
                               last_ack_cycle - main_rise_stamp));
      wait_not_busy("INSERT during the sweep");
      expect_lookup_result(key, 1'b1, 16'h0, 1'b0, "INSERT written during the sweep");
      placed.push_back('{bank, bucket, way, key});
      check_way(bank, bucket, way, 1'b1, "INSERT written during the sweep");

      // DR-8 RESET IN EACH CYCLE OF AN INSERT
      // The key has only its low 32 bits set, so RES0, RES1, RES3 and RES4 show any trace of it.
      // The first offset finds when lookups of the key start to hit; later offsets step through every
      // cycle up to a few cycles after that, each ending with an empty table.
      result_words = '{0, 1, 3, 4};
      bank = 4;
      key = {72'h0, 32'($urandom_range(1, 32'h7FFFFFFF))};
      bucket = int'(emt_code::bucket_index(bank, key));
      way = 2;
      set_key(key);
      focus_key = key;
      focus_percent = 100;
      focus_first_hit = -1;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      begin
        bit refused;
        model_command(OP_INSERT, bank, bucket, way, refused);
      end
      reg_write(CMD, command_value(OP_INSERT, bank, bucket, way));
      request_cycle = transfer_start_cycle;
      wait_not_busy("calibration insert");
      wait_cycles(LATENCY + 2);
      last_offset = int'(focus_first_hit - request_cycle) + 4;
      if (focus_first_hit < 0 || last_offset < 8 || last_offset > 400) begin
        report_error("the calibration insert never became visible");
        last_offset = 60;
      end
      $display("insert seen by lookups from %0d cycles after the CMD request", last_offset - 4);
      placed.push_back('{bank, bucket, way, key});
      for (int offset = 0; offset <= last_offset; offset++) begin
        set_key(key);
        traffic_phase = $urandom_range(15);
        traffic_mode = TRAFFIC_PERIODIC;
        fork
          begin
            bit refused;
            model_command(OP_INSERT, bank, bucket, way, refused);
            reg_write(CMD, command_value(OP_INSERT, bank, bucket, way));
          end
          begin
            wait (transfer_active);
            repeat (offset) @(posedge clk);
            main_reset(RESET_CYCLES);
          end
        join
        wait_not_busy("insert across rst_n");
        if (last_status[2])
          report_error($sformatf("CMD_STATUS %h after an insert across rst_n", last_status));
        if (offset % 4 == 0)
          expect_reg(CMD, last_status[1] ? command_value(OP_INSERT, bank, bucket, way) : 32'h0, "CMD after rst_n");
        traffic_stop();
        expect_lookup_result(key, 1'b0, 16'h0, 1'b0, "DR-8 lookup after rst_n");
        command(OP_READ, bank, bucket, way, "DR-8 entry read");
        foreach (result_words[i]) begin
          reg_read(RES0 + 16'(result_words[i]), value);
          if (value != 32'h0)
            report_error($sformatf("DR-8 offset %0d: RES%0d %h after rst_n, expected an empty way", offset,
                                   result_words[i], value));
        end
        placed.push_back('{bank, bucket, way, key});
      end

      // RESET FROM A BUSY STATE
      focus_percent = 0;
      fill_table(4);
      entry = placed[placed.size() - 1];
      plant_parity(entry.bank, entry.bucket, 5);
      plant_single(placed[0].bank, placed[0].bucket, placed[0].way, 77);
      traffic_mode = TRAFFIC_PERIODIC;
      wait_cycles(300);
      set_register(ROW0, 32'h1234_5678);
      set_register(ROW1, 32'h9ABC_DEF0);
      fork
        main_reset(RESET_CYCLES);
        begin
          wait_cycles(30);
          traffic_mode = TRAFFIC_OFF;
        end
      join
      drain();
      expect_cleared("after a reset from a busy state");

      // RESET AFTER A REPAIR
      // Every bank repairs a row just before the reset, and the sweep must still leave that
      // row and its words at zero.
      key = random_key();
      action = random_action();
      for (bank = 0; bank < BANKS; bank++)
        insert_entry(bank, bank % WAYS, key, action);
      for (bank = 0; bank < BANKS; bank++) begin
        bucket = int'(emt_code::bucket_index(bank, key));
        row_raw(bank, bucket, model.rows[bank][bucket] ^ (64'(1) << $urandom_range(63)));
      end
      expect_lookup_result(key, 1'b1, action, 1'b0, "parity errors before the reset");
      settle();
      main_reset(RESET_CYCLES);
      for (bank = 0; bank < BANKS; bank++)
        check_way(bank, int'(emt_code::bucket_index(bank, key)), bank % WAYS, 1'b1, "repaired row after rst_n");
      expect_cleared("after a reset that followed repairs", 1'b1);
      expect_reg(CMD, shadow[7], "CMD after the READ commands");

      // RESET IN A BURST OF ERROR LOOKUPS
      // Every bank reads a corrected word, an uncorrectable word and a row with a parity
      // error on each lookup of the key, and the burst keeps the repairs waiting. rst_n falls
      // while every counter is counting, and all of them must read 0 afterwards.
      key = random_key();
      action = random_action();
      for (bank = 0; bank < BANKS; bank++)
        insert_entry(bank, 0, key, action);
      for (bank = 0; bank < BANKS; bank++)
        key_raw(bank, int'(emt_code::bucket_index(bank, key)), 0,
                emt_code::make_word(key, action) ^ (128'(1) << $urandom_range(127)));
      for (bank = 0; bank < BANKS; bank++)
        key_raw(bank, int'(emt_code::bucket_index(bank, key)), 1, double_error(emt_code::make_word(key, action)));
      for (bank = 0; bank < BANKS; bank++)
        row_raw(bank, int'(emt_code::bucket_index(bank, key)),
                {16'h0001, 16'h0, {2{emt_code::digest(emt_code::fingerprint(key))}}});
      settle();
      focus_key = key;
      focus_percent = 80;
      traffic_after_burst = TRAFFIC_OFF;
      burst_left = 300;
      traffic_mode = TRAFFIC_BURST;
      wait_cycles(40 + $urandom_range(20));
      main_reset(RESET_CYCLES);
      traffic_stop();
      focus_percent = 0;
      expect_cleared("after a reset in a burst of error lookups");
    endtask

    // REGISTER PORT RESET
    // rst_reg_n falls in each clk_reg cycle of a transfer, and the next transfer starts in the first
    // cycle after it rises. Lookups run throughout and must not notice.
    static task automatic interrupted_transfer(input int variant, input int offset);
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] value;
      logic [31:0] ignored;
      bit completed;
      first_value = $urandom;
      second_value = ~first_value;
      fork
        case (variant)
          0: reg_transfer(1'b1, KEY1, first_value, ignored, completed);
          1: reg_transfer(1'b0, ID, '0, value, completed);
          default: reg_transfer(1'b1, KEY2, first_value, ignored, completed);
        endcase
        begin
          wait (transfer_active);
          repeat (offset) @(posedge clk_reg);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      if (variant == 1 && completed && value != ID_VALUE)
        report_error($sformatf("ID read %h before rst_reg_n", value));
      case (variant)
        0: begin
          reg_write(KEY1, second_value);
          expect_reg(KEY1, second_value, $sformatf("first write after rst_reg_n at offset %0d", offset));
          shadow[1] = second_value;
        end
        1: begin
          expect_reg(CONFIG, CONFIG_VALUE, $sformatf("first read after rst_reg_n at offset %0d", offset));
          expect_reg(ID, ID_VALUE, "second read after rst_reg_n");
        end
        default: begin
          // a write done twice would find busy set and raise collision
          reg_write(CMD, command_value(OP_HASH, 0, 0, 0));
          wait_not_busy("HASH after rst_reg_n");
          if (last_status != 32'h0)
            report_error($sformatf("CMD_STATUS %h after the first command following rst_reg_n at offset %0d",
                                   last_status, offset));
          expect_reg(CMD, command_value(OP_HASH, 0, 0, 0), "CMD after rst_reg_n");
          reg_read(KEY2, value);
          if (value != first_value && value != shadow[2])
            report_error($sformatf("KEY2 %h after an interrupted write of %h, old value %h", value, first_value,
                                   shadow[2]));
          shadow[2] = value;
        end
      endcase
    endtask

    static task automatic test_reset_reg();
      int transfer_cycles;
      longint start;
      logic [31:0] value;
      placed_t entry;

      fill_table(6);
      hit_percent = 80;
      old_percent = 10;
      zero_percent = 5;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      set_key(placed[0].key);

      // length of one transfer in clk_reg cycles
      start = reg_cycle;
      expect_reg(ID, ID_VALUE, "calibration read");
      transfer_cycles = int'(reg_cycle - start);
      $display("one register transfer takes %0d clk_reg cycles", transfer_cycles);
      if (transfer_cycles > 40)
        report_error($sformatf("a register transfer takes %0d clk_reg cycles", transfer_cycles));

      for (int offset = 0; offset <= transfer_cycles + 1 && offset <= 40; offset++)
        for (int variant = 0; variant < 3; variant++)
          interrupted_transfer(variant, offset);

      // a request while rst_reg_n is low is ignored
      fork
        reg_reset(REG_RESET_CYCLES + 2);
        begin
          wait (!rst_reg_n);
          reg_edge();
          reg_we = 1'b1;
          reg_addr = KEY3;
          reg_wdata = ~shadow[3];
          reg_req = 1'b1;
          reg_edge();
          reg_edge();
          reg_req = 1'b0;
        end
      join
      expect_reg(KEY3, shadow[3], "write requested during rst_reg_n");

      // idle reset, then a transfer in the first cycle after it
      reg_reset(REG_RESET_CYCLES);
      expect_reg(KEY0, shadow[0], "KEY0 kept through rst_reg_n");
      reg_reset(REG_RESET_CYCLES + 3);
      expect_reg(ID, ID_VALUE, "first transfer after rst_reg_n");

      traffic_stop();
      settle();
      check_counters("counters kept through rst_reg_n");
      look_up_placed("after rst_reg_n");
      settle();
      entry = placed[0];
      check_way(entry.bank, entry.bucket, entry.way, 1'b1, "table kept through rst_reg_n");
    endtask

    // BOTH RESETS
    // From a busy state: entries, planted errors, log entries, traffic and a command in flight.
    static task automatic busy_state();
      placed_t entry;
      fill_table(3);
      entry = placed[placed.size() - 1];
      plant_parity(entry.bank, entry.bucket, 17);
      entry = placed[0];
      plant_single(entry.bank, entry.bucket, entry.way, 3);
      set_register(ROW0, $urandom);
      set_register(ROW1, $urandom);
      hit_percent = 80;
      traffic_phase = $urandom_range(15);
      traffic_mode = TRAFFIC_PERIODIC;
      wait_cycles(100);
      set_key(random_key());
    endtask

    static task automatic test_reset_both();
      logic [31:0] value;
      logic [31:0] insert_value;
      bit refused;
      placed_t target;
      for (int order = 0; order < 4; order++) begin
        busy_state();
        target = placed[0];
        insert_value = command_value(OP_INSERT, target.bank, target.bucket, 3);
        fork
          begin
            model_command(OP_INSERT, target.bank, target.bucket, 3, refused);
            reg_write(CMD, insert_value);
          end
          begin
            wait (transfer_active);
            wait_cycles($urandom_range(30));
            // rst_n lasts 16 clk cycles and rst_reg_n about 33, so the offsets give every order of fall and rise
            case (order)
              0: fork
                   main_reset(RESET_CYCLES);
                   reg_reset(REG_RESET_CYCLES);
                 join
              1: fork
                   main_reset(RESET_CYCLES);
                   begin
                     wait_cycles(8);
                     reg_reset(REG_RESET_CYCLES);
                   end
                 join
              2: fork
                   reg_reset(REG_RESET_CYCLES);
                   begin
                     @(negedge clk_reg);
                     main_reset(RESET_CYCLES);
                   end
                 join
              default: fork
                   reg_reset(REG_RESET_CYCLES);
                   begin
                     wait_cycles(25);
                     main_reset(RESET_CYCLES);
                   end
                 join
            endcase
          end
        join
        traffic_mode = TRAFFIC_OFF;
        reg_read(CMD_STATUS, value);
        if (value != 32'h0 && value != 32'h2)
          report_error($sformatf("CMD_STATUS %h after both resets, order %0d", value, order));
        if (value == 32'h2)
          expect_reg(CMD, insert_value, "CMD after both resets");
        else
          expect_reg(CMD, 32'h0, "CMD after both resets");
        drain();
        expect_cleared($sformatf("after both resets, order %0d", order), value == 32'h2);
        check_way(target.bank, target.bucket, target.way, 1'b1, "after both resets");
      end
    endtask

    // MAIN RESET DURING A TRANSFER (DR-7)
    // rst_n falls in each clk cycle from the request to a little after the register side has taken
    // the acknowledge. A read of ID keeps its value whether it is answered before or after the reset.
    static task automatic test_reset_transfer(input bit write);
      int transfer_cycles;
      longint start;
      logic [31:0] value;
      logic [31:0] written;
      bit completed;

      traffic_percent = 80;
      zero_percent = 10;
      traffic_mode = TRAFFIC_RANDOM;
      start = cycle;
      expect_reg(ID, ID_VALUE, "calibration read");
      transfer_cycles = int'(last_ack_cycle - start);
      $display("acknowledge seen %0d clk cycles after the request", transfer_cycles);
      for (int offset = 0; offset <= transfer_cycles + 12 && offset < 120; offset++) begin
        written = $urandom | 32'h1;
        fork
          if (write)
            reg_transfer(1'b1, KEY0, written, value, completed);
          else
            reg_transfer(1'b0, ID, '0, value, completed);
          begin
            wait (transfer_active);
            repeat (offset) @(posedge clk);
            main_reset(RESET_CYCLES);
          end
        join
        if (!completed)
          report_error($sformatf("transfer with rst_n at offset %0d never completed", offset));
        else if (!write && value != ID_VALUE)
          report_error($sformatf("ID read with rst_n at offset %0d gives %h", offset, value));
        if (write) begin
          reg_read(KEY0, value);
          if (value != 32'h0 && value != written)
            report_error($sformatf("KEY0 %h after a write of %h with rst_n at offset %0d", value, written, offset));
          shadow[0] = value;
        end
        else
          expect_reg(CONFIG, CONFIG_VALUE, "read after rst_n");
      end
      traffic_stop();
      settle();
      check_counters("after resets during transfers");
    endtask

    // LOG_DATA READ CUT BY RST_REG_N
    // rst_reg_n falls delay clk_reg cycles after reg_req of a LOG_DATA read rises. The master drops
    // reg_req as it sees rst_reg_n low and takes an acknowledge that comes in the reset's first 2
    // cycles. With delay 0, rst_reg_n falls 2 ns after the request, before the rising edge of
    // clk_reg, and reg_req falls with it, so the request is presented in the cycle of the fall.
    static task automatic cut_log_read(input int delay, input int length, output bit acked,
                                       output logic [31:0] read_data);
      int edge_index;
      bit fallen;
      acked = 1'b0;
      read_data = '0;
      wait (!reg_port_taken);
      reg_port_taken = 1'b1;
      reg_edge();
      reg_we = 1'b0;
      reg_addr = LOG_DATA;
      reg_wdata = 32'($urandom);
      reg_write_in_flight = 1'b0;
      reg_req = 1'b1;
      fallen = 1'b0;
      if (delay == 0) begin
        #2.0;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        reg_reset_request = length;
        fallen = 1'b1;
      end

      edge_index = 0;
      while (!(fallen && rst_reg_n) && edge_index < delay + length + TRANSFER_TIMEOUT) begin
        if (edge_index == delay - 1)
          reg_reset_request = length;
        reg_edge();
        edge_index++;
        if (!rst_reg_n)
          fallen = 1'b1;
        if (reg_ack && !acked) begin
          acked = 1'b1;
          read_data = reg_rdata;
        end
        if (acked || !rst_reg_n)
          reg_req = 1'b0;
      end
      if (!(fallen && rst_reg_n))
        report_error($sformatf("bench: rst_reg_n did not fall and rise around the LOG_DATA read of delay %0d", delay));
      reg_port_taken = 1'b0;
    endtask

    static task automatic test_reset_log_read();
      logic [103:0] key;
      placed_t entry;
      logic [31:0] entry_value;
      logic [31:0] status;
      logic [31:0] value;
      logic [15:0] lost_count;
      result_t result;
      bit lost;
      bit acked;
      bit returned;
      real ack_distance;
      int held;
      int added;
      int length;
      int last_delay;
      int transfer_cycles;
      longint start;

      // one word with a lasting single-bit error
      key = random_key();
      insert_entry($urandom_range(BANKS - 1), $urandom_range(WAYS - 1), key, random_action());
      entry = placed[placed.size() - 1];
      plant_single(entry.bank, entry.bucket, entry.way, $urandom_range(127));
      entry_value = {1'b1, 16'h0, log_value(entry.bank, 8'(entry.bucket), entry.way, KIND_CORRECTED)};

      start = reg_cycle;
      expect_reg(ID, ID_VALUE, "calibration read");
      transfer_cycles = int'(reg_cycle - start);
      last_delay = (transfer_cycles + 2 > 9) ? transfer_cycles + 2 : 9;
      reg_read(LOG_STATUS, status);
      if (status[15:0] != 16'h0)
        report_error($sformatf("LOG_STATUS %h before the first lookup, expected no entry", status));
      lost_count = status[31:16];

      for (int pass = 0; pass < 2; pass++)
        for (int delay = 0; delay <= last_delay; delay++) begin
          length = REG_RESET_CYCLES + 3 * pass;

          // exactly one corrected entry
          lookup(key, result, lost);
          if (lost || !result.hit)
            report_error($sformatf("lookup of the corrected word %h: lost %b hit %b", key, lost, result.hit));
          wait_cycles(SETTLE_CYCLES);
          reg_read(LOG_STATUS, status);
          if (status != {lost_count, 16'h0001})
            report_error($sformatf("LOG_STATUS %h after one corrected lookup, expected %h", status,
                                   {lost_count, 16'h0001}));
          lost_count = status[31:16];

          cut_log_read(delay, length, acked, value);
          ack_distance = (reg_ack_rise_ns - reg_reset_fall_ns) / REG_PERIOD_NS;
          reg_read(LOG_STATUS, status);
          held = int'(status[4:0]);
          added = int'(status[31:16]) - int'(lost_count);
          returned = acked && value == entry_value;
          if (acked)
            $display("reset_log_read: d %0d length %0d acked 1 (%0.1f cycles from the fall) entries %0d lost %0d",
                     delay, length, ack_distance, held, added);
          else
            $display("reset_log_read: d %0d length %0d acked 0 entries %0d lost %0d", delay, length, held, added);

          // an entry leaves only with its read, or is counted
          if (acked && value != entry_value)
            report_error($sformatf("LOG_DATA read cut at d %0d returned %h, expected %h", delay, value, entry_value));
          if (status[15:5] != '0 || held > 1 || added < 0 || added > 1)
            report_error($sformatf("LOG_STATUS %h after the LOG_DATA read cut at d %0d, lost count before %h", status,
                                   delay, lost_count));
          else if (!returned && held == 0 && added == 0)
            report_error($sformatf("LOG_DATA read cut at d %0d: entry gone with no acknowledge and not counted",
                                   delay));
          else if (held == 1 && added == 1)
            report_error($sformatf("LOG_DATA read cut at d %0d: entry left in the log and counted as lost", delay));
          else if (returned && held == 1)
            report_error($sformatf("LOG_DATA read cut at d %0d: entry returned and still in the log", delay));
          else if (returned && added == 1 && (ack_distance > 2.0 || ack_distance < -2.0))
            report_error($sformatf("LOG_DATA read cut at d %0d: entry returned %0.1f cycles from the fall %s",
                                   delay, ack_distance, "of rst_reg_n and counted as lost"));
          if (held == 1)
            expect_reg(LOG_DATA, entry_value, $sformatf("entry kept through the read cut at d %0d", delay));
          lost_count = status[31:16];
        end
      expect_reg(LOG_DATA, 32'h0, "log after the cut reads");
    endtask

    // REBUILD OF SEVERAL UNCORRECTABLE WAYS
    // Clean entries in the damaged ways and at random in the others, then two bits inverted in each
    // damaged way by KEY_RAW, so that every damaged way still has a valid digest at the REBUILD.
    static task automatic rebuild_trial(input int bank, input int bucket, input logic [3:0] damaged_ways);
      logic [31:0] status;
      logic [31:0] value;
      logic [15:0] lost_count;
      logic [3:0] unread;
      int lowest;
      int count;
      int held;
      int added;
      string what;

      what = $sformatf("REBUILD of bank %0d bucket %h with ways %b uncorrectable", bank, 8'(bucket), damaged_ways);
      for (int way = 0; way < WAYS; way++)
        if (damaged_ways[way] || $urandom_range(1) == 1)
          insert_entry(bank, way, key_in_bucket(bank, bucket), random_action());
      for (int way = 0; way < WAYS; way++)
        if (damaged_ways[way])
          key_raw(bank, bucket, way, double_error(model.words[bank][bucket][way]));
      lowest = -1;
      count = 0;
      for (int way = WAYS - 1; way >= 0; way--)
        if (damaged_ways[way]) begin
          lowest = way;
          count++;
        end

      reg_read(LOG_STATUS, status);
      if (status[15:0] != 16'h0)
        report_error($sformatf("%s: LOG_STATUS %h before the REBUILD, expected no entry", what, status));
      lost_count = status[31:16];
      command(OP_REBUILD, bank, bucket, 0, "REBUILD");
      wait_cycles(SETTLE_CYCLES);
      reg_read(LOG_STATUS, status);
      held = int'(status[4:0]);
      added = int'(status[31:16]) - int'(lost_count);
      $display("rebuild_log: bank %0d bucket %h damaged ways %b: entries %0d lost %0d", bank, 8'(bucket), damaged_ways,
               held, added);

      // the lowest way first, the others read or counted
      if (status[15:5] != '0 || held + added != count || held == 0)
        report_error($sformatf("%s: %0d entries and %0d lost, expected %0d in all with at least one entry", what, held,
                               added, count));
      unread = damaged_ways;
      for (int i = 0; i < held; i++) begin
        reg_read(LOG_DATA, value);
        if (i == 0 && value != {1'b1, 16'h0, log_value(bank, 8'(bucket), lowest, KIND_UNCORRECTABLE)})
          report_error($sformatf("%s: first entry %h, expected way %0d", what, value, lowest));
        else if (!value[31] || value[30:4] != {16'h0, 3'(bank), 8'(bucket)} || value[1:0] != KIND_UNCORRECTABLE
                 || !unread[value[3:2]])
          report_error($sformatf("%s: entry %h", what, value));
        else
          unread[value[3:2]] = 1'b0;
      end
      expect_reg(LOG_DATA, 32'h0, "log after the entries of a REBUILD");
      check_way(bank, bucket, lowest, 1'b1, "uncorrectable way after REBUILD");

      // the digests are FFFF now
      lost_count = status[31:16];
      command(OP_REBUILD, bank, bucket, 0, "second REBUILD");
      wait_cycles(SETTLE_CYCLES);
      expect_reg(LOG_STATUS, {lost_count, 16'h0}, {what, ", second REBUILD"});
    endtask

    static task automatic test_rebuild_log();
      logic [3:0] damaged_sets [9];
      int bank;
      int bucket;
      bit used [BANKS][BUCKETS];
      damaged_sets = '{4'b1010, 4'b0101, 4'b0011, 4'b1100, 4'b0100, 4'b1110, 4'b0111, 4'b1011, 4'b1111};
      for (int i = 0; i < 9; i++) begin
        bank = (i + $urandom_range(BANKS - 1)) % BANKS;
        do
          bucket = $urandom_range(BUCKETS - 1);
        while (used[bank][bucket]);
        used[bank][bucket] = 1'b1;
        rebuild_trial(bank, bucket, damaged_sets[i]);
      end
    endtask

  endclass

  // CLOCK COUNTERS
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // LOOKUP ENGINE
  // Every action of the clk domain happens at the falling edge: results are read, then rst_n is
  // sequenced, then the next request is driven, so the order never depends on the scheduler.
  always @(negedge clk) begin
    bit present;
    bit rate_ok;
    logic [103:0] key;
    pending_t entry;
    int directed_id;

    // RESULTS
    if (checks_on) begin
      if (lkp_rsp_valid) begin
        while (outstanding.size() > 0 && !outstanding[0].mandatory && outstanding[0].tag != lkp_rsp_tag)
          void'(outstanding.pop_front());
        if (outstanding.size() == 0)
          steps::report_error($sformatf("result with tag %h but no request outstanding", lkp_rsp_tag));
        else if (outstanding[0].tag != lkp_rsp_tag) begin
          steps::report_error($sformatf("result tag %h, expected tag %h of the request in cycle %0d",
                                 lkp_rsp_tag, outstanding[0].tag, outstanding[0].stamp));
          void'(outstanding.pop_front());
        end
        else begin
          result_t seen;
          bit matched;
          int latency;
          entry = outstanding.pop_front();
          latency = int'(cycle - entry.stamp);
          if (latency != LATENCY)
            steps::report_error($sformatf("latency %0d cycles for tag %h", latency, entry.tag));
          if (measure_on && cycle < measure_end) begin
            measure_results++;
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
          end
          seen = {lkp_rsp_hit, lkp_rsp_action, lkp_rsp_error};
          matched = 1'b0;
          results_checked++;
          for (int i = 0; i < entry.option_count; i++)
            if (seen == entry.options[i])
              matched = 1'b1;
          if (!matched)
            steps::report_error($sformatf("key %h tag %h: hit %b action %h error %b, expected hit %b action %h error %b",
                                   entry.key, entry.tag, seen.hit, seen.action, seen.error,
                                   entry.options[0].hit, entry.options[0].action, entry.options[0].error));
          steps::account_result(entry, lkp_rsp_hit);
          if (seen.hit && entry.key == focus_key && focus_first_hit < 0)
            focus_first_hit = entry.stamp;
          if (entry.directed_id >= 0) begin
            directed_result[entry.directed_id % 256] = seen;
            directed_done[entry.directed_id % 256] = 1'b1;
          end
        end
      end
      while (outstanding.size() > 0 && cycle - outstanding[0].stamp > (outstanding[0].mandatory ? 16 : LATENCY)) begin
        entry = outstanding.pop_front();
        if (entry.mandatory)
          steps::report_error($sformatf("no result for key %h tag %h of cycle %0d", entry.key, entry.tag, entry.stamp));
        if (entry.directed_id >= 0) begin
          directed_lost[entry.directed_id % 256] = 1'b1;
          directed_done[entry.directed_id % 256] = 1'b1;
        end
      end
    end

    if (measure_on && cycle == measure_end - 1)
      measure_end_ns = $realtime + clk_period_ns / 2.0;

    // MAIN RESET
    if (main_reset_left > 0) begin
      main_reset_left--;
      if (main_reset_left == 0) begin
        rst_n = 1'b1;
        main_rise_stamp = cycle;
        checks_on = 1'b1;
      end
    end
    else if (main_reset_request > 0) begin
      rst_n = 1'b0;
      main_fall_stamp = cycle;
      main_reset_left = main_reset_request;
      main_reset_request = 0;
      main_resets++;
      request_history = '0;
      steps::on_main_reset();
    end

    // REQUEST
    rate_ok = !(&request_history[14:0]);
    present = 1'b0;
    directed_id = -1;
    key = '0;
    while (scheduled.size() > 0 && scheduled[0].at_stamp < cycle) begin
      steps::report_error("bench: a scheduled lookup was missed");
      void'(scheduled.pop_front());
    end
    if (scheduled.size() > 0 && scheduled[0].at_stamp == cycle) begin
      if (!rate_ok)
        rate_exact = 1'b0;
      present = 1'b1;
      key = scheduled[0].key;
      void'(scheduled.pop_front());
    end
    else if (directed.size() > 0
             && (traffic_mode == TRAFFIC_BURST
                 || (rate_ok && !(traffic_mode == TRAFFIC_PERIODIC && (cycle - traffic_phase) % 16 == 0)))) begin
      present = 1'b1;
      key = directed[0].key;
      directed_id = directed[0].id;
      directed_stamp[directed_id % 256] = cycle;
      void'(directed.pop_front());
    end
    else begin
      case (traffic_mode)
        TRAFFIC_RANDOM:
          present = rate_ok && $urandom_range(99) < traffic_percent;
        TRAFFIC_PERIODIC:
          present = (cycle - traffic_phase) % 16 != 0;
        TRAFFIC_BURST:
          present = 1'b1;
        default:
          present = 1'b0;
      endcase
      if (present)
        key = steps::traffic_key();
    end

    if (burst_left > 0) begin
      burst_left--;
      if (burst_left == 0)
        traffic_mode = traffic_after_burst;
    end

    if (present && checks_on && rst_n && &request_history[14:0]
        && cycle >= main_rise_stamp + FIRST_CYCLE_AFTER_RESET)
      expected_counter[C_RATE]++;
    request_history = {request_history[14:0], present};

    lkp_req_valid = present;
    if (present) begin
      lkp_req_key = key;
      lkp_req_tag = next_tag;
    end
    else if (!hold_idle_payload) begin
      lkp_req_key = steps::random_key();
      lkp_req_tag = 12'($urandom);
    end

    // SCOREBOARD ENTRY
    mandatory_pipe = {mandatory_pipe[14:0], 1'b0};
    request_pipe = {request_pipe[14:0], 1'b0};
    for (int i = 15; i > 0; i--)
      tag_pipe[i] = tag_pipe[i-1];
    tag_pipe[0] = next_tag;
    if (present && checks_on && rst_n) begin
      entry = steps::expect_lookup(key);
      entry.stamp = cycle;
      entry.tag = next_tag;
      entry.mandatory = cycle >= main_rise_stamp + FIRST_CYCLE_AFTER_RESET;
      entry.epoch = main_resets;
      entry.directed_id = directed_id;
      outstanding.push_back(entry);
      request_pipe[0] = 1'b1;
      mandatory_pipe[0] = entry.mandatory;
    end
    else if (present && directed_id >= 0) begin
      directed_lost[directed_id % 256] = 1'b1;
      directed_done[directed_id % 256] = 1'b1;
    end
    if (present)
      next_tag = next_tag + 12'd1;
  end

  // LOOKUP PROTOCOL ASSERTIONS
  always @(negedge clk)
    if (checks_on) begin
      assert (lkp_rsp_valid || (!lkp_rsp_hit && lkp_rsp_action == '0 && lkp_rsp_tag == '0 && !lkp_rsp_error))
        assertion_passes++;
      else
        steps::report_error($sformatf("result fields not 0 while lkp_rsp_valid is 0 (hit %b action %h tag %h error %b)",
                               lkp_rsp_hit, lkp_rsp_action, lkp_rsp_tag, lkp_rsp_error));
    end

  a_result_due: assert property (@(negedge clk) disable iff (!checks_on)
                                 mandatory_pipe[9] |-> lkp_rsp_valid)
    else steps::report_error("assertion: a request got no result 10 cycles later");

  a_result_asked: assert property (@(negedge clk) disable iff (!checks_on)
                                   lkp_rsp_valid |-> request_pipe[9])
    else steps::report_error("assertion: a result without a request 10 cycles before");

  a_result_order: assert property (@(negedge clk) disable iff (!checks_on)
                                   lkp_rsp_valid |-> lkp_rsp_tag == tag_pipe[9])
    else steps::report_error("assertion: a result out of request order");

  always @(negedge clk_reg)
    if (reg_checks_on && rst_reg_n) begin
      assert (!(reg_ack && !reg_ack_before && !reg_req_before))
        assertion_passes++;
      else
        steps::report_error("assertion: reg_ack rose while reg_req was 0");
      assert (!(!reg_ack && reg_ack_before && reg_req_before))
      else
        steps::report_error("assertion: reg_ack fell while reg_req was 1");
      assert (!(!steps::reg_ack_rose() && reg_rdata != reg_rdata_before && !reg_reset_recent))
      else
        steps::report_error($sformatf("assertion: reg_rdata changed from %h to %h without an acknowledge",
                               reg_rdata_before, reg_rdata));
      assert (!(steps::reg_ack_rose() && reg_write_in_flight && reg_rdata != '0))
      else
        steps::report_error($sformatf("assertion: reg_rdata %h after a write, expected 0", reg_rdata));
    end

  // Values of the previous falling edge, taken after the master has driven it.
  always @(negedge clk_reg) begin
    #0.02;
    if (reg_ack && !reg_ack_before)
      reg_acks++;
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    reg_rdata_before = reg_rdata;
    reg_reset_recent = !rst_reg_n;
  end

  always @(posedge reg_ack)
    reg_ack_rise_ns = $realtime;

  always @(negedge rst_reg_n)
    reg_reset_fall_ns = $realtime;

  always @(negedge clk_reg) begin
    if (reg_reset_left > 0) begin
      // the first two edges of a reset go to its synchronizer
      if (reg_checks_on && reg_reset_length - reg_reset_left >= 2 && (reg_ack || reg_rdata != '0))
        steps::report_error($sformatf("reg_ack %b reg_rdata %h in cycle %0d of rst_reg_n, expected 0", reg_ack,
                                      reg_rdata, reg_reset_length - reg_reset_left));
      reg_reset_left--;
      if (reg_reset_left == 0) begin
        rst_reg_n = 1'b1;
        reg_checks_on = 1'b1;
      end
    end
    else if (reg_reset_request > 0) begin
      rst_reg_n = 1'b0;
      reg_reset_left = reg_reset_request;
      reg_reset_length = reg_reset_request;
      reg_reset_request = 0;
    end
  end

  // MAIN SEQUENCE
  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    reg_cycle = 0;
    checks_on = 1'b0;
    reg_checks_on = 1'b0;
    assertion_passes = 0;
    clk = 1'b0;
    clk_reg = 1'b0;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    lkp_req_valid = 1'b0;
    lkp_req_key = '0;
    lkp_req_tag = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    main_reset_request = 0;
    main_reset_left = 0;
    main_fall_stamp = 0;
    main_rise_stamp = 0;
    main_resets = 0;
    reg_reset_request = 0;
    reg_reset_left = 0;
    traffic_mode = TRAFFIC_OFF;
    traffic_after_burst = TRAFFIC_OFF;
    traffic_percent = 0;
    traffic_phase = 0;
    burst_left = 0;
    hit_percent = 50;
    old_percent = 20;
    zero_percent = 5;
    focus_key = '0;
    focus_percent = 0;
    focus_first_hit = -1;
    hold_idle_payload = 1'b0;
    request_history = '0;
    next_tag = '0;
    directed_next_id = 0;
    for (int i = 0; i < 256; i++) begin
      directed_done[i] = 1'b0;
      directed_lost[i] = 1'b0;
      directed_result[i] = '0;
      directed_stamp[i] = 0;
    end
    request_pipe = '0;
    mandatory_pipe = '0;
    for (int i = 0; i < 16; i++)
      tag_pipe[i] = '0;
    measure_on = 1'b0;
    measure_end = 0;
    measure_results = 0;
    latency_min = 1000;
    latency_max = 0;
    results_checked = 0;
    cmd_unsettled = 1'b0;
    log_events = 0;
    transfer_active = 1'b0;
    transfer_start_cycle = 0;
    last_ack_cycle = 0;
    reg_write_in_flight = 1'b0;
    reg_acks = 0;
    reg_port_taken = 1'b0;
    reg_ack_before = 1'b0;
    reg_req_before = 1'b0;
    reg_rdata_before = '0;
    reg_reset_recent = 1'b1;
    steps::clear_expectations();
    steps::clear_damage();
    steps::forget_registers(1'b0);
    emt_code::init();
    model = new();
    model.clear();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.98;
    void'($urandom(seed));

    // clk_reg starts at a fraction of a clk period that no multiple of either period repeats
    clk_reg_phase_ns = 1.3 + 0.0173 * real'($urandom_range(50));
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period_ns);
    steps::check_reference();

    // TEST LIST
    // Tests separated by commas run in turn after one power-up, which keeps the sign-off
    // command's bench within its number of runs.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(clk_reg_phase_ns);
        forever begin
          clk_reg = ~clk_reg;
          #(REG_PERIOD_NS / 2.0);
        end
      end
      begin
        // watchdog, in clk cycles
        longint limit;
        limit = 0;
        foreach (test_names[i])
          limit += (test_names[i] == "workload" || test_names[i] == "random" || test_names[i] == "rate") ? 120000
                   : (test_names[i] == "ecc") ? 600000 : 300000;
        wait (cycle > limit);
        steps::report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        steps::finish_run();
      end
      begin
        wait (errors >= 8);
        steps::finish_run();
      end
    join_none

    steps::power_up();
    foreach (test_names[i])
      case (test_names[i])
        "workload": steps::test_workload();
        "random": steps::test_random();
        "errors": steps::test_errors();
        "ecc": steps::test_ecc();
        "regs": steps::test_regs();
        "rate": steps::test_rate();
        "reset_main": steps::test_reset_main();
        "reset_reg": steps::test_reset_reg();
        "reset_both": steps::test_reset_both();
        "reset_read": steps::test_reset_transfer(1'b0);
        "reset_write": steps::test_reset_transfer(1'b1);
        "reset_log_read": steps::test_reset_log_read();
        "rebuild_log": steps::test_rebuild_log();
        default: steps::report_error($sformatf("unknown test %s", test_names[i]));
      endcase
    steps::traffic_stop();
    steps::wait_cycles(LATENCY + 8);
    steps::finish_run();
  end

endmodule
