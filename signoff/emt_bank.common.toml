# Settings shared by the base revision and the ECO revision at 943 ps.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# Bank port budgets, worked out for u_bank7 in the plan: the top's share of the
# period on the bank's inputs and outputs.
[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Package functions that only build constant tables at elaboration (localparams of
# emt_pkg and the index masks of emt_hash). No input reaches them in simulation.
[[coverage.exclude]]
module = "emt_pkg"
text = ["index_poly(input int bank);", "return 8'h"]
reason = "index_poly gives the CRC polynomials to bucket_index, which only emt_hash's localparam MASK calls"

[[coverage.exclude]]
module = "emt_pkg"
text = ["bucket_index(input logic [KEY_W-1:0] key, input int bank);", "for (int i = KEY_W - 1; i >= 0; i--) begin", "if (feedback)"]
reason = "bucket_index is only called by emt_hash's index_mask, which sets a localparam"

[[coverage.exclude]]
module = "emt_pkg"
text = ["fingerprint_masks();", "for (int i = 0; i < KEY_W; i++) begin"]
reason = "fingerprint_masks only sets the localparam FINGERPRINT_MASKS"

[[coverage.exclude]]
module = "emt_pkg"
text = ["hsiao_column(input int bit_index);", "for (int weight = 3; weight <= 7; weight += 2) begin", "for (int value = 0; value < 256; value++) begin", "if ($countones(value) == weight) begin", "if (found == bit_index)"]
reason = "hsiao_column is only called by hsiao_table, which sets the localparam HSIAO_COLUMNS"

[[coverage.exclude]]
module = "emt_pkg"
text = ["hsiao_table();", "check_masks();", "for (int i = 0; i < DATA_W; i++)"]
reason = "hsiao_table and check_masks only set the localparams HSIAO_COLUMNS and CHECK_MASKS"
