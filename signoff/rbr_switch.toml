include = "signoff/rbr_switch.limits.toml"
design = "designs/rbr_switch.json"
patience = 2

[files]
synth = "build/rbr_switch/synth.v"
odb = "build/rbr_switch/final.odb"
gds = "build/rbr_switch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbr_switch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbr_switch_shift.sdc"]

