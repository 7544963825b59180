// Almonte-EMT exact-match table, the top level with its eight bank partitions.
module almonte_emt
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clk_reg,
  input  logic                rst_reg_n,

  // lookup, west edge
  input  logic                lkp_req_valid,
  input  logic [KEY_W-1:0]    lkp_req_key,
  input  logic [TAG_W-1:0]    lkp_req_tag,
  output logic                lkp_rsp_valid,
  output logic                lkp_rsp_hit,
  output logic [ACTION_W-1:0] lkp_rsp_action,
  output logic [TAG_W-1:0]    lkp_rsp_tag,
  output logic                lkp_rsp_error,

  // register port, south edge
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  output logic [35:0]         scan_out
);

  // RESETS
  logic main_rst_n;
  logic bank_rst_n;
  logic ready;
  logic port_rst_n;
  logic port_up;

  emt_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .main_rst_n (main_rst_n),
    .bank_rst_n (bank_rst_n),
    .ready      (ready),
    .port_rst_n (port_rst_n),
    .port_up    (port_up)
  );

  // SLOT SCHEDULER AND HASH STAGE
  logic [2:0]          maint_op;
  logic                maint_hash;
  logic [2:0]          maint_bank;
  logic [INDEX_W-1:0]  maint_bucket;
  logic [FP_W-1:0]     maint_fp;
  logic [KEY_W-1:0]    maint_key;
  logic [ACTION_W-1:0] maint_aux;
  logic                maint_key_load;
  logic                maint_grant;

  logic [2:0]          cmd_op;
  logic [BANKS-1:0]    cmd_sel;
  logic [INDEX_W-1:0]  cmd_index [BANKS];
  logic [FP_W-1:0]     cmd_fp;
  logic [KEY_W-1:0]    cmd_key;
  logic [ACTION_W-1:0] cmd_aux;

  logic                slot_lookup;
  logic                slot_beat;
  logic [TAG_W-1:0]    slot_payload;
  logic                rate_violation;

  emt_slot u_slot (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .ready          (ready),
    .scan_en        (scan_en),
    .lkp_req_valid  (lkp_req_valid),
    .lkp_req_key    (lkp_req_key),
    .lkp_req_tag    (lkp_req_tag),
    .maint_op       (maint_op),
    .maint_hash     (maint_hash),
    .maint_bank     (maint_bank),
    .maint_bucket   (maint_bucket),
    .maint_fp       (maint_fp),
    .maint_key      (maint_key),
    .maint_aux      (maint_aux),
    .maint_key_load (maint_key_load),
    .maint_grant    (maint_grant),
    .cmd_op         (cmd_op),
    .cmd_sel        (cmd_sel),
    .cmd_index      (cmd_index),
    .cmd_fp         (cmd_fp),
    .cmd_key        (cmd_key),
    .cmd_aux        (cmd_aux),
    .slot_lookup    (slot_lookup),
    .slot_beat      (slot_beat),
    .slot_payload   (slot_payload),
    .rate_violation (rate_violation)
  );

  // SLOT DELAY LINE
  logic             result_lookup;
  logic             result_beat;
  logic [TAG_W-1:0] result_payload;

  emt_delay u_delay (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .slot_lookup    (slot_lookup),
    .slot_beat      (slot_beat),
    .slot_payload   (slot_payload),
    .result_lookup  (result_lookup),
    .result_beat    (result_beat),
    .result_payload (result_payload)
  );

  // BANKS
  logic [BANKS-1:0]    bank_hit;
  logic [ACTION_W-1:0] bank_data [BANKS];
  logic [BANKS-1:0]    bank_parity;
  logic [BANKS-1:0]    bank_corrected;
  logic [BANKS-1:0]    bank_uncorrectable;
  logic [BANKS-1:0]    bank_repair;
  logic [BANKS-1:0]    bank_dropped;

  emt_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[0]),
    .cmd_index        (cmd_index[0]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[0]),
    .rsp_data         (bank_data[0]),
    .st_parity        (bank_parity[0]),
    .st_corrected     (bank_corrected[0]),
    .st_uncorrectable (bank_uncorrectable[0]),
    .st_repair        (bank_repair[0]),
    .st_dropped       (bank_dropped[0])
  );

  emt_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[1]),
    .cmd_index        (cmd_index[1]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[1]),
    .rsp_data         (bank_data[1]),
    .st_parity        (bank_parity[1]),
    .st_corrected     (bank_corrected[1]),
    .st_uncorrectable (bank_uncorrectable[1]),
    .st_repair        (bank_repair[1]),
    .st_dropped       (bank_dropped[1])
  );

  emt_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[2]),
    .cmd_index        (cmd_index[2]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[2]),
    .rsp_data         (bank_data[2]),
    .st_parity        (bank_parity[2]),
    .st_corrected     (bank_corrected[2]),
    .st_uncorrectable (bank_uncorrectable[2]),
    .st_repair        (bank_repair[2]),
    .st_dropped       (bank_dropped[2])
  );

  emt_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[3]),
    .cmd_index        (cmd_index[3]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[3]),
    .rsp_data         (bank_data[3]),
    .st_parity        (bank_parity[3]),
    .st_corrected     (bank_corrected[3]),
    .st_uncorrectable (bank_uncorrectable[3]),
    .st_repair        (bank_repair[3]),
    .st_dropped       (bank_dropped[3])
  );

  emt_bank u_bank4 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[4]),
    .cmd_index        (cmd_index[4]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[4]),
    .rsp_data         (bank_data[4]),
    .st_parity        (bank_parity[4]),
    .st_corrected     (bank_corrected[4]),
    .st_uncorrectable (bank_uncorrectable[4]),
    .st_repair        (bank_repair[4]),
    .st_dropped       (bank_dropped[4])
  );

  emt_bank u_bank5 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[5]),
    .cmd_index        (cmd_index[5]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[5]),
    .rsp_data         (bank_data[5]),
    .st_parity        (bank_parity[5]),
    .st_corrected     (bank_corrected[5]),
    .st_uncorrectable (bank_uncorrectable[5]),
    .st_repair        (bank_repair[5]),
    .st_dropped       (bank_dropped[5])
  );

  emt_bank u_bank6 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[6]),
    .cmd_index        (cmd_index[6]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[6]),
    .rsp_data         (bank_data[6]),
    .st_parity        (bank_parity[6]),
    .st_corrected     (bank_corrected[6]),
    .st_uncorrectable (bank_uncorrectable[6]),
    .st_repair        (bank_repair[6]),
    .st_dropped       (bank_dropped[6])
  );

  emt_bank u_bank7 (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .cmd_op           (cmd_op),
    .cmd_sel          (cmd_sel[7]),
    .cmd_index        (cmd_index[7]),
    .cmd_fp           (cmd_fp),
    .cmd_key          (cmd_key),
    .cmd_aux          (cmd_aux),
    .rsp_hit          (bank_hit[7]),
    .rsp_data         (bank_data[7]),
    .st_parity        (bank_parity[7]),
    .st_corrected     (bank_corrected[7]),
    .st_uncorrectable (bank_uncorrectable[7]),
    .st_repair        (bank_repair[7]),
    .st_dropped       (bank_dropped[7])
  );

  // The top's own chains 32 to 35 are stitched by the flow.
  assign scan_out[35:32] = '0;

  // MERGE
  logic                merged_hit;
  logic [ACTION_W-1:0] merged_data;
  logic                merged_error;
  logic [BANKS-1:0]    status_parity;
  logic [BANKS-1:0]    status_corrected;
  logic [BANKS-1:0]    status_uncorrectable;
  logic [BANKS-1:0]    status_repair;
  logic [BANKS-1:0]    status_dropped;

  emt_merge u_merge (
    .clk                  (clk),
    .bank_hit             (bank_hit),
    .bank_data            (bank_data),
    .bank_parity          (bank_parity),
    .bank_corrected       (bank_corrected),
    .bank_uncorrectable   (bank_uncorrectable),
    .bank_repair          (bank_repair),
    .bank_dropped         (bank_dropped),
    .merged_hit           (merged_hit),
    .merged_data          (merged_data),
    .merged_error         (merged_error),
    .status_parity        (status_parity),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable),
    .status_repair        (status_repair),
    .status_dropped       (status_dropped)
  );

  // RESULT PORTS
  // The merge register also carries beats, so the result is qualified after it, which
  // keeps the gate off the spine path.
  assign lkp_rsp_valid  = result_lookup;
  assign lkp_rsp_hit    = result_lookup & merged_hit;
  assign lkp_rsp_action = result_lookup ? merged_data : '0;
  assign lkp_rsp_tag    = result_lookup ? result_payload : '0;
  assign lkp_rsp_error  = result_lookup & merged_error;

  // REGISTER PORT
  logic        transfer_req;
  logic        transfer_we;
  logic [15:0] transfer_addr;
  logic [31:0] transfer_wdata;
  logic        transfer_ack;
  logic [31:0] transfer_rdata;

  emt_regport u_regport (
    .clk_reg        (clk_reg),
    .rst_n          (port_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .transfer_req   (transfer_req),
    .transfer_we    (transfer_we),
    .transfer_addr  (transfer_addr),
    .transfer_wdata (transfer_wdata),
    .transfer_ack   (transfer_ack),
    .transfer_rdata (transfer_rdata)
  );

  logic        bus_write;
  logic        bus_read;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        transfer_abandon;

  emt_bridge u_bridge (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .port_up          (port_up),
    .scan_en          (scan_en),
    .transfer_req     (transfer_req),
    .transfer_we      (transfer_we),
    .transfer_addr    (transfer_addr),
    .transfer_wdata   (transfer_wdata),
    .transfer_ack     (transfer_ack),
    .transfer_rdata   (transfer_rdata),
    .transfer_abandon (transfer_abandon),
    .bus_write        (bus_write),
    .bus_read         (bus_read),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (bus_rdata)
  );

  // REGISTERS AND COMMANDS
  emt_csr u_csr (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .scan_en              (scan_en),
    .bus_write            (bus_write),
    .bus_read             (bus_read),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_rdata            (bus_rdata),
    .bus_abandon          (transfer_abandon),
    .maint_op             (maint_op),
    .maint_hash           (maint_hash),
    .maint_bank           (maint_bank),
    .maint_bucket         (maint_bucket),
    .maint_fp             (maint_fp),
    .maint_key            (maint_key),
    .maint_aux            (maint_aux),
    .maint_key_load       (maint_key_load),
    .maint_grant          (maint_grant),
    .hash_index           (cmd_index),
    .hash_fp              (cmd_fp),
    .beat_valid           (result_beat),
    .beat_bank            (result_payload[6:4]),
    .beat_number          (result_payload[3:0]),
    .beat_data            (merged_data),
    .event_lookup         (slot_lookup),
    .event_hit            (lkp_rsp_hit),
    .event_violation      (rate_violation),
    .status_valid         (result_lookup),
    .status_parity        (status_parity),
    .status_repair        (status_repair),
    .status_dropped       (status_dropped),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable)
  );

endmodule
