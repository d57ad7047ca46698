include = "signoff/rbr_port.limits.toml"
design = "designs/rbr_port.json"
patience = 2

[files]
synth = "build/rbr_port/synth.v"
odb = "build/rbr_port/final.odb"
gds = "build/rbr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbr_port_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
