# ECO revision at 943 ps
include = ["signoff/emt_bank.limits.toml", "signoff/emt_bank.common.toml"]
design = "designs/emt_bank_943.json"
patience = 4

[files]
synth = "build/emt_bank/synth.v"
odb = "build/eco/emt_bank/final.odb"
gds = "build/eco/emt_bank/final.gds"

[frozen]
start = "build/emt_bank/final.odb"
keep = ["ports", "logic", "clock_tree"]
reason = "timing ECO on the routed base revision, which may only size, swap and buffer"

# Testbench at the bank's own pins, which the top's gating hides from the top's testbench
[[extra_bench]]
top = "emt_bank_tb"
files = ["tb/emt_ref.sv", "tb/emt_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=zeros +seed=1",
  "+test=zeros +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=zeros +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=repair +seed=4",
  "+test=repair +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["eco/emt_bank_func_943.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emt_bank_shift.sdc"]
