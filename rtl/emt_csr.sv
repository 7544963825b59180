// Register block and table command sequencer of the clk domain.
module emt_csr
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // register access from the bridge
  input  logic                bus_write,
  input  logic                bus_read,
  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic [31:0]         bus_rdata,
  input  logic                bus_abandon,     // the last access was not delivered

  // maintenance operation for the next free slot
  output logic [2:0]          maint_op,
  output logic                maint_hash,
  output logic [2:0]          maint_bank,
  output logic [INDEX_W-1:0]  maint_bucket,
  output logic [FP_W-1:0]     maint_fp,
  output logic [KEY_W-1:0]    maint_key,
  output logic [ACTION_W-1:0] maint_aux,
  output logic                maint_key_load,  // the slot key register takes maint_key
  input  logic                maint_grant,

  // hash of the command key, the cycle after its slot
  input  logic [INDEX_W-1:0]  hash_index [BANKS],
  input  logic [FP_W-1:0]     hash_fp,

  // returned beats
  input  logic                beat_valid,
  input  logic [2:0]          beat_bank,
  input  logic [3:0]          beat_number,
  input  logic [ACTION_W-1:0] beat_data,

  // counter events
  input  logic                event_lookup,
  input  logic                event_hit,
  input  logic                event_violation,
  input  logic                status_valid,
  input  logic [BANKS-1:0]    status_parity,
  input  logic [BANKS-1:0]    status_repair,
  input  logic [BANKS-1:0]    status_dropped,
  input  logic [BANKS-1:0]    status_corrected,
  input  logic [BANKS-1:0]    status_uncorrectable
);

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG          = 16'h0001;
  localparam logic [15:0] ADDR_KEY0            = 16'h0010;
  localparam logic [15:0] ADDR_KEY1            = 16'h0011;
  localparam logic [15:0] ADDR_KEY2            = 16'h0012;
  localparam logic [15:0] ADDR_KEY3            = 16'h0013;
  localparam logic [15:0] ADDR_DATA            = 16'h0014;
  localparam logic [15:0] ADDR_ROW0            = 16'h0015;
  localparam logic [15:0] ADDR_ROW1            = 16'h0016;
  localparam logic [15:0] ADDR_CMD             = 16'h0018;
  localparam logic [15:0] ADDR_CMD_STATUS      = 16'h0019;
  localparam logic [15:0] ADDR_RES0            = 16'h0020;
  localparam logic [15:0] ADDR_RES1            = 16'h0021;
  localparam logic [15:0] ADDR_RES2            = 16'h0022;
  localparam logic [15:0] ADDR_RES3            = 16'h0023;
  localparam logic [15:0] ADDR_RES4            = 16'h0024;
  localparam logic [15:0] ADDR_LOOKUPS         = 16'h0030;
  localparam logic [15:0] ADDR_HITS            = 16'h0031;
  localparam logic [15:0] ADDR_PARITY_ERRORS   = 16'h0032;
  localparam logic [15:0] ADDR_REPAIRS         = 16'h0033;
  localparam logic [15:0] ADDR_DROPPED_REPAIRS = 16'h0034;
  localparam logic [15:0] ADDR_CORRECTED       = 16'h0035;
  localparam logic [15:0] ADDR_UNCORRECTABLE   = 16'h0036;
  localparam logic [15:0] ADDR_RATE_VIOLATIONS = 16'h0037;
  localparam logic [15:0] ADDR_COUNTER_CLEAR   = 16'h0038;
  localparam logic [15:0] ADDR_LOG_STATUS      = 16'h0040;
  localparam logic [15:0] ADDR_LOG_DATA        = 16'h0041;

  // WAYS is the bank's parameter and is not in the package, so CONFIG states the
  // planned 4 and must follow any change of the bank.
  localparam int          WAYS         = 4;
  localparam logic [31:0] ID_VALUE     = 32'h454D5401;
  localparam logic [31:0] CONFIG_VALUE = {16'(BUCKETS), 8'(WAYS), 8'(BANKS)};

  // COMMAND OPCODES
  localparam logic [3:0] CMD_INSERT  = 4'd1;
  localparam logic [3:0] CMD_DELETE  = 4'd2;
  localparam logic [3:0] CMD_KEY_RAW = 4'd3;
  localparam logic [3:0] CMD_ROW_RAW = 4'd4;
  localparam logic [3:0] CMD_READ    = 4'd5;
  localparam logic [3:0] CMD_HASH    = 4'd6;
  localparam logic [3:0] CMD_REBUILD = 4'd7;

  // SETUP REGISTERS
  logic [KEY_W-1:0]    key;
  logic [ACTION_W-1:0] action;
  logic [CHECK_W-1:0]  check;
  logic [ROW_W-1:0]    row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key    <= '0;
      action <= '0;
      check  <= '0;
      row    <= '0;
    end else if (bus_write) begin
      case (bus_addr)
        ADDR_KEY0: key[31:0]   <= bus_wdata;
        ADDR_KEY1: key[63:32]  <= bus_wdata;
        ADDR_KEY2: key[95:64]  <= bus_wdata;
        ADDR_KEY3: key[103:96] <= bus_wdata[7:0];
        ADDR_DATA: begin
          action <= bus_wdata[15:0];
          check  <= bus_wdata[23:16];
        end
        ADDR_ROW0: row[31:0]   <= bus_wdata;
        ADDR_ROW1: row[63:32]  <= bus_wdata;
        default: ;
      endcase
    end
  end

  // COMMAND SEQUENCER
  typedef enum logic [2:0] {
    SEQ_IDLE,    // no command
    SEQ_LOAD,    // the operands enter the slot key register
    SEQ_ISSUE,   // the command's own op waits for a slot
    SEQ_HASH,    // the hash of the key stands in the command register
    SEQ_BEATS,   // READ beats wait for slots
    SEQ_DRAIN,   // READ waits for its last beat
    SEQ_POLL,    // a busy beat waits for a slot
    SEQ_WAIT     // the busy beat is in flight
  } seq_state_t;

  seq_state_t state;
  logic [3:0] cmd_opcode;
  logic [2:0] cmd_bank;
  logic [7:0] cmd_bucket;
  logic [1:0] cmd_way;
  logic       refused;
  logic       collision;
  logic [3:0] beat_count;

  logic       busy;
  logic       cmd_write;
  logic       start;
  logic       start_insert;
  logic       start_runs;
  logic       read_beat;
  logic       busy_beat;
  logic       event_beat;

  assign busy         = (state != SEQ_IDLE);
  assign cmd_write    = bus_write & (bus_addr == ADDR_CMD);
  assign start        = cmd_write & !busy;
  assign start_insert = (bus_wdata[3:0] == CMD_INSERT);
  assign start_runs   = (bus_wdata[3:0] >= CMD_INSERT) & (bus_wdata[3:0] <= CMD_REBUILD) & !(start_insert & (key == '0));

  assign read_beat  = beat_valid & (beat_number <= BEAT_STATUS);
  assign busy_beat  = beat_valid & (beat_number == BEAT_BUSY);
  assign event_beat = beat_valid & (beat_number == BEAT_EVENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SEQ_IDLE;
      cmd_opcode <= '0;
      cmd_bank   <= '0;
      cmd_bucket <= '0;
      cmd_way    <= '0;
      refused    <= 1'b0;
      collision  <= 1'b0;
      beat_count <= '0;
    end else begin
      if (cmd_write && busy)
        collision <= 1'b1;

      case (state)
        SEQ_IDLE: begin
          if (start) begin
            cmd_opcode <= bus_wdata[3:0];
            cmd_bank   <= bus_wdata[6:4];
            cmd_bucket <= bus_wdata[15:8];
            cmd_way    <= bus_wdata[17:16];
            refused    <= start_insert & (key == '0);
            collision  <= 1'b0;
            if (start_runs)
              state <= SEQ_LOAD;
          end
        end

        SEQ_LOAD: begin
          state <= SEQ_ISSUE;
        end

        SEQ_ISSUE: begin
          if (maint_grant) begin
            beat_count <= '0;
            case (cmd_opcode)
              CMD_READ:    state <= SEQ_BEATS;
              CMD_HASH:    state <= SEQ_HASH;
              CMD_INSERT:  state <= SEQ_POLL;
              CMD_DELETE:  state <= SEQ_POLL;
              CMD_REBUILD: state <= SEQ_POLL;
              default:     state <= SEQ_IDLE;
            endcase
          end
        end

        SEQ_HASH: begin
          state <= SEQ_IDLE;
        end

        SEQ_BEATS: begin
          if (maint_grant) begin
            beat_count <= beat_count + 4'd1;
            if (beat_count == BEAT_STATUS)
              state <= SEQ_DRAIN;
          end
        end

        SEQ_DRAIN: begin
          if (read_beat && (beat_number == BEAT_STATUS))
            state <= SEQ_IDLE;
        end

        SEQ_POLL: begin
          if (maint_grant)
            state <= SEQ_WAIT;
        end

        SEQ_WAIT: begin
          if (busy_beat && beat_data[0])
            state <= SEQ_POLL;
          else if (busy_beat)
            state <= SEQ_IDLE;
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // COMMAND OPERANDS
  // A command takes the setup registers as they stand when it starts, so writes to
  // them while it is busy never change it. The copy holds the word of a key write,
  // the row of ROW_RAW in its key field, or the key of HASH.
  logic [KEY_W-1:0]    operand_key;
  logic [ACTION_W-1:0] operand_action;
  logic [CHECK_W-1:0]  operand_check;
  logic                operand_clk;

  emt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    case (bus_wdata[3:0])
      CMD_DELETE: begin
        operand_key    <= '0;
        operand_action <= '0;
        operand_check  <= '0;
      end
      CMD_KEY_RAW: begin
        operand_key    <= key;
        operand_action <= action;
        operand_check  <= check;
      end
      CMD_ROW_RAW: begin
        operand_key    <= KEY_W'(row);
        operand_action <= '0;
        operand_check  <= '0;
      end
      default: begin
        operand_key    <= key;
        operand_action <= action;
        operand_check  <= check_bits({key, action});
      end
    endcase
  end

  // MAINTENANCE OPERATION
  // Every slot that no command step needs polls the next bank's held log entry.
  logic       command_slot;
  logic       rebuild;
  logic [3:0] beat_next;
  logic [2:0] poll_bank;

  assign command_slot = (state == SEQ_ISSUE) | (state == SEQ_BEATS) | (state == SEQ_POLL);
  assign rebuild      = (cmd_opcode == CMD_INSERT) | (cmd_opcode == CMD_DELETE);

  always_comb begin
    maint_op   = OP_BEAT;
    maint_hash = 1'b0;
    if (state == SEQ_ISSUE) begin
      case (cmd_opcode)
        CMD_INSERT:  maint_op = OP_KEY_WRITE;
        CMD_DELETE:  maint_op = OP_KEY_WRITE;
        CMD_KEY_RAW: maint_op = OP_KEY_WRITE;
        CMD_ROW_RAW: maint_op = OP_ROW_WRITE;
        CMD_READ:    maint_op = OP_ENTRY_READ;
        CMD_REBUILD: maint_op = OP_REBUILD;
        default: begin
          maint_op   = OP_IDLE;
          maint_hash = 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    case (state)
      SEQ_BEATS: beat_next = beat_count;
      SEQ_POLL:  beat_next = BEAT_BUSY;
      default:   beat_next = BEAT_EVENT;
    endcase
  end

  assign maint_bank   = command_slot ? cmd_bank : poll_bank;
  assign maint_bucket = cmd_bucket;
  assign maint_fp     = {3'd0, rebuild, cmd_way, (state == SEQ_ISSUE) ? operand_check : {4'd0, beat_next}};
  assign maint_key    = operand_key;
  assign maint_aux    = operand_action;

  // The slot takes the key a cycle ahead of the op, so the op waits one cycle in
  // SEQ_LOAD before it may be granted.
  assign maint_key_load = (state == SEQ_LOAD) | (state == SEQ_ISSUE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      poll_bank <= '0;
    else if (maint_grant && !command_slot)
      poll_bank <= poll_bank + 3'd1;
  end

  // COMMAND RESULTS
  // Halves 0 to 8 hold beats 0 to 8, and beat 9 gives the decode status.
  localparam int HALVES = 9;

  logic [15:0] result [HALVES];
  logic [1:0]  result_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < HALVES; h++) begin
        result[h] <= '0;
      end
      result_status <= '0;
    end else if (state == SEQ_HASH) begin
      result[0] <= {hash_index[1], hash_index[0]};
      result[1] <= {hash_index[3], hash_index[2]};
      result[2] <= {hash_index[5], hash_index[4]};
      result[3] <= {hash_index[7], hash_index[6]};
      result[4] <= 16'(hash_fp);
      result[5] <= '0;
      result[6] <= '0;
      result[7] <= '0;
      result[8] <= '0;
      result_status <= '0;
    end else if (read_beat) begin
      for (int h = 0; h < HALVES; h++) begin
        if (beat_number == 4'(h))
          result[h] <= beat_data;
      end
      if (beat_number == BEAT_STATUS)
        result_status <= beat_data[1:0];
    end
  end

  // ERROR LOG
  // A bank's held entry is {lost[3:0], kind[1:0], bucket[7:0], way[1:0]}.
  logic [1:0]  event_kind;
  logic        log_push;
  logic [14:0] log_entry;
  logic [3:0]  log_bank_lost;
  logic        log_pop;
  logic        log_popped;
  logic        log_pop_lost;
  logic [14:0] log_head;
  logic [4:0]  log_entries;
  logic [15:0] log_lost;

  assign event_kind    = beat_data[11:10];
  assign log_push      = event_beat & (event_kind != LOG_NONE);
  assign log_entry     = {beat_bank, beat_data[9:2], beat_data[1:0], event_kind};
  assign log_bank_lost = event_beat ? beat_data[15:12] : 4'd0;
  assign log_pop       = bus_read & (bus_addr == ADDR_LOG_DATA);
  assign log_pop_lost  = bus_abandon & log_popped;

  // An entry leaves the log with the read of LOG_DATA that takes it. If that read's
  // transfer is abandoned, the entry is counted with the lost entries.
  always_ff @(posedge clk) begin
    if (!rst_n)
      log_popped <= 1'b0;
    else if (bus_read | bus_write)
      log_popped <= log_pop & (log_entries != 5'd0);
    else if (bus_abandon)
      log_popped <= 1'b0;
  end

  emt_log u_log (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (log_push),
    .push_entry (log_entry),
    .bank_lost  (log_bank_lost),
    .pop        (log_pop),
    .pop_lost   (log_pop_lost),
    .head_entry (log_head),
    .entries    (log_entries),
    .lost       (log_lost)
  );

  // COUNTERS
  logic [31:0] count [8];

  emt_counters u_counters (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (bus_write & (bus_addr == ADDR_COUNTER_CLEAR)),
    .event_lookup         (event_lookup),
    .event_hit            (event_hit),
    .event_violation      (event_violation),
    .status_valid         (status_valid),
    .status_parity        (status_parity),
    .status_repair        (status_repair),
    .status_dropped       (status_dropped),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable),
    .count                (count)
  );

  // READ DATA
  always_comb begin
    case (bus_addr)
      ADDR_ID:              bus_rdata = ID_VALUE;
      ADDR_CONFIG:          bus_rdata = CONFIG_VALUE;
      ADDR_KEY0:            bus_rdata = key[31:0];
      ADDR_KEY1:            bus_rdata = key[63:32];
      ADDR_KEY2:            bus_rdata = key[95:64];
      ADDR_KEY3:            bus_rdata = 32'(key[103:96]);
      ADDR_DATA:            bus_rdata = {8'd0, check, action};
      ADDR_ROW0:            bus_rdata = row[31:0];
      ADDR_ROW1:            bus_rdata = row[63:32];
      ADDR_CMD:             bus_rdata = {14'd0, cmd_way, cmd_bucket, 1'b0, cmd_bank, cmd_opcode};
      ADDR_CMD_STATUS:      bus_rdata = {29'd0, collision, refused, busy};
      ADDR_RES0:            bus_rdata = {result[1], result[0]};
      ADDR_RES1:            bus_rdata = {result[3], result[2]};
      ADDR_RES2:            bus_rdata = {result[5], result[4]};
      ADDR_RES3:            bus_rdata = {result[7], result[6]};
      ADDR_RES4:            bus_rdata = {14'd0, result_status, result[8]};
      ADDR_LOOKUPS:         bus_rdata = count[0];
      ADDR_HITS:            bus_rdata = count[1];
      ADDR_PARITY_ERRORS:   bus_rdata = count[2];
      ADDR_REPAIRS:         bus_rdata = count[3];
      ADDR_DROPPED_REPAIRS: bus_rdata = count[4];
      ADDR_CORRECTED:       bus_rdata = count[5];
      ADDR_UNCORRECTABLE:   bus_rdata = count[6];
      ADDR_RATE_VIOLATIONS: bus_rdata = count[7];
      ADDR_LOG_STATUS:      bus_rdata = {log_lost, 11'd0, log_entries};
      ADDR_LOG_DATA:        bus_rdata = (log_entries != 5'd0) ? {1'b1, 16'd0, log_head} : 32'd0;
      default:              bus_rdata = '0;
    endcase
  end

endmodule
