# Settings shared by the base revision and the ECO revision at 943 ps.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after floorplan and its chains are stitched after placement"

# PORT BUDGETS OUTSIDE THE LOCKED ONES
# Needed by the sdc check: every port that the SDC gives a delay must have an
# entry. The locked entries (lookup and register ports in func) come first and bind.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets at the pins into two-flop synchronizers (u_reset): rst_n into clk, rst_reg_n into clk_reg and, to hold off the bridge, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["transfer_req"]
reason = "request level of the register bridge, clk_reg to clk (u_bridge.u_req_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["transfer_ack"]
reason = "acknowledge level of the register bridge, clk to clk_reg (u_regport.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["transfer_we", "transfer_addr", "transfer_wdata"]
reason = "held while transfer_req is 1 and captured by the clk side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["transfer_rdata"]
reason = "held while transfer_ack is 1 and captured by the clk_reg side only after its synchronized acknowledge"

# test_mode has no load in the RTL as it stands, so structure would flag it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode is a port of the owner's interface with no load in this revision"

# POWER
# The feed points stand for the chip's grid: M8 straps every 21.6 um, each
# landing on every M7 strap of its net. The pdn stage writes them, and
# signoff/almonte_emt.power.toml, included above, is its committed copy.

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
