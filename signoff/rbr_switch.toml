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


# The SRAM model, for the top's bench that exercises the switch in place
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Port budgets derived from the floorplan (Whitney-RBR implementation plan, Budgets)
# The minimums come from the fastest arrival in the routed top (same section)

# Requests from the ports: port 460 ps, top 30, switch 423 to the grant register
[[timing.port]]
name = ["req_eject", "req_pref_ccw", "req_class", "req_reserved"]
modes = ["func"]
input_ns = [0.055, 0.490]

# Head ready: port 300 ps, top 30, switch 583
[[timing.port]]
name = ["req_head_ready"]
modes = ["func"]
input_ns = [0.080, 0.330]

# Reservation: port 250 ps, top 30, switch 633
[[timing.port]]
name = ["rsv_*"]
modes = ["func"]
input_ns = [0.035, 0.280]

# Credit return: port 250 ps, top 30, switch 633
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.050, 0.280]

# Grants from the grant register: switch 180 ps, top 30, port 703
[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
output_ns = [-0.045, 0.733]

# Flits from the top eject stations: top 200 ps, switch 713
[[timing.port]]
name = ["xin_*"]
modes = ["func"]
input_ns = [-0.010, 0.200]

# Flits from the switch output registers: switch 380 ps, top 30, port 503
[[timing.port]]
name = ["xout_*"]
modes = ["func"]
output_ns = [-0.025, 0.533]

# Reset into one register beside the pin: switch 150 ps
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.070, 0.763]

# Scan enable and scan inputs
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.090, 0.763]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.115, 0.763]

# Scan outputs from the last flop of each chain: switch 250 ps
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.045, 0.663]

# Driver and load of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift at 100 MHz: the top's 4 ns at its pins and 0.5 ns of its own; scan_en 2.5 ns of the top's tree
[[timing.port]]
name = ["req_eject", "req_pref_ccw", "req_class", "req_reserved"]
modes = ["shift"]
input_ns = [0.055, 4.5]

[[timing.port]]
name = ["req_head_ready"]
modes = ["shift"]
input_ns = [0.080, 4.5]

[[timing.port]]
name = ["rsv_*"]
modes = ["shift"]
input_ns = [0.035, 4.5]

[[timing.port]]
name = ["gnt_*"]
modes = ["shift"]
output_ns = [-0.045, 4.5]

[[timing.port]]
name = ["xout_*"]
modes = ["shift"]
output_ns = [-0.025, 4.5]

[[timing.port]]
name = ["deq_*"]
modes = ["shift"]
input_ns = [0.050, 4.5]

[[timing.port]]
name = ["xin_*"]
modes = ["shift"]
input_ns = [-0.010, 4.5]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.070, 4.5]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.090, 6.5]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.115, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.045, 4.5]

# Scan chains stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains by location after global placement, and scan_en is held low in functional operation"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains by location after global placement, and scan_en is held low in functional operation"
