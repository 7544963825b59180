# ECO revision at 943 ps
include = ["signoff/almonte_emt.limits.toml", "signoff/almonte_emt.power.toml", "signoff/almonte_emt.common.toml"]
design = "designs/almonte_emt_943.json"
patience = 8

[files]
synth = "build/almonte_emt/synth.v"
odb = "build/eco/almonte_emt/final.odb"
gds = "build/eco/almonte_emt/final.gds"

[frozen]
start = "build/almonte_emt/final.odb"
keep = ["ports", "logic", "clock_tree"]
except = ["clkbuf_1_0__f_u_slot.request_clk", "clkbuf_1_1__f_u_slot.request_clk"]
reason = "timing ECO on the routed base revision, which may only size, swap and buffer; the two leaf buffers of u_slot.request_clk take the RVT master, with the same pins and wires, to bring the lookup tag registers within the port skew limit at 943 ps"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The bank's revision at 943 ps, with its own GDS and timing views. The top's
# layout was made with the base revision's abstract, whose pins are the same;
# the revision's abstract differs only in the lower edge of 12 obstruction
# rectangles (0.229 against 0.277 um).
[[macro]]
name = "emt_bank"
lef = "build/emt_bank/views/emt_bank.lef"
gds = "build/eco/emt_bank/final.gds"
lib = { slow = "build/eco/emt_bank/views/emt_bank_slow.lib", fast = "build/eco/emt_bank/views/emt_bank_fast.lib", typical = "build/eco/emt_bank/views/emt_bank_typical.lib" }
report = "build/signoff/emt_bank_943/report.json"

[[mode]]
name = "func"
sdc = ["eco/almonte_emt_func_943.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almonte_emt_shift.sdc"]
