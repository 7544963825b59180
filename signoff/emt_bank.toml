include = ["signoff/emt_bank.limits.toml", "signoff/emt_bank.common.toml"]
design = "designs/emt_bank.json"
patience = 4

[files]
synth = "build/emt_bank/synth.v"
odb = "build/emt_bank/final.odb"
gds = "build/emt_bank/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/emt_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emt_bank_shift.sdc"]
