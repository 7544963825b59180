include = ["signoff/almonte_emt.limits.toml", "signoff/almonte_emt.power.toml", "signoff/almonte_emt.common.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/almonte_emt/synth.v"
odb = "build/almonte_emt/final.odb"
gds = "build/almonte_emt/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "emt_bank"
lef = "build/emt_bank/views/emt_bank.lef"
gds = "build/emt_bank/final.gds"
lib = { slow = "build/emt_bank/views/emt_bank_slow.lib", fast = "build/emt_bank/views/emt_bank_fast.lib", typical = "build/emt_bank/views/emt_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/almonte_emt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almonte_emt_shift.sdc"]
