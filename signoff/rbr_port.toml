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

# Port budgets derived from the floorplan (Whitney-RBR implementation plan, Budgets)
# The minimums come from the fastest arrival in the routed top (same section)

# Ring input: port 300 ps, the top 113 (global) or 238 (local) after the ring's 500 or 375
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [-0.010, 0.613]

# Ring output: port 180 ps, the top 233 (global) or 358 (local) before the ring's 500 or 375
[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [-0.010, 0.733]

# Request to the switch grant register: port 460 ps, top 30, switch 423
[[timing.port]]
name = ["req_eject", "req_pref_ccw", "req_class", "req_reserved"]
modes = ["func"]
output_ns = [-0.055, 0.453]

# Head ready: port 300 ps, top 30, switch 583
[[timing.port]]
name = ["req_head_ready"]
modes = ["func"]
output_ns = [-0.080, 0.613]

# Ejected flit: port 300 ps, top 613 to the eject station
[[timing.port]]
name = ["ej_*"]
modes = ["func"]
output_ns = [-0.015, 0.613]

# Injection request: port 300 ps, top 613
[[timing.port]]
name = ["ig_req"]
modes = ["func"]
output_ns = [0.060, 0.613]

# Events: port 300 ps, top 613
[[timing.port]]
name = ["event_pulse"]
modes = ["func"]
output_ns = [0.040, 0.613]

# Reservation: port 250 ps, top 30, switch 633
[[timing.port]]
name = ["rsv_*"]
modes = ["func"]
output_ns = [-0.035, 0.663]

# Credit return: port 250 ps, top 30, switch 633
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
output_ns = [-0.050, 0.663]

# Scan outputs: port 250 ps, the rest to the top pin
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.075, 0.663]

# Grant into the output select: switch 180 ps, top 30, port 703
[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
input_ns = [0.040, 0.210]

# Queue write from the switch output register: switch 380 ps, top 30, port 503
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.025, 0.410]

# Injection inhibit from the top register into the output select: top 300 ps, port 613
[[timing.port]]
name = ["ig_inhibit"]
modes = ["func"]
input_ns = [0.025, 0.300]

# Configuration from the top register block: top 350 ps, port 563
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.025, 0.350]

# Power-on clear into the pass-path valid bits and the output select: top 350 ps, port 563
[[timing.port]]
name = ["pass_clear"]
modes = ["func"]
input_ns = [0.040, 0.350]

# Reset into one register beside the pin: port 150 ps
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.120, 0.763]

# Straps into their registers beside the pins: port 150 ps
[[timing.port]]
name = ["strap_*"]
modes = ["func"]
input_ns = [0.085, 0.763]

# Role, tied at the top, so its minimum is its maximum
[[timing.port]]
name = ["role_global"]
modes = ["func"]
input_ns = [0.763, 0.763]

# Scan enable and scan inputs
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.180, 0.763]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.025, 0.763]

# Driver and load of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift at 100 MHz: the top's 4 ns at its pins and 0.5 ns of its own; scan_en 2.5 ns of the top's tree
[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [-0.010, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [-0.010, 4.5]

[[timing.port]]
name = ["req_eject", "req_pref_ccw", "req_class", "req_reserved"]
modes = ["shift"]
output_ns = [-0.055, 4.5]

[[timing.port]]
name = ["req_head_ready"]
modes = ["shift"]
output_ns = [-0.080, 4.5]

[[timing.port]]
name = ["rsv_*"]
modes = ["shift"]
output_ns = [-0.035, 4.5]

[[timing.port]]
name = ["gnt_*"]
modes = ["shift"]
input_ns = [0.040, 4.5]

[[timing.port]]
name = ["ej_*"]
modes = ["shift"]
output_ns = [-0.015, 4.5]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.025, 4.5]

[[timing.port]]
name = ["deq_*"]
modes = ["shift"]
output_ns = [-0.050, 4.5]

[[timing.port]]
name = ["ig_inhibit"]
modes = ["shift"]
input_ns = [0.025, 4.5]

[[timing.port]]
name = ["ig_req"]
modes = ["shift"]
output_ns = [0.060, 4.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.025, 4.5]

[[timing.port]]
name = ["event_pulse"]
modes = ["shift"]
output_ns = [0.040, 4.5]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.120, 4.5]

[[timing.port]]
name = ["pass_clear"]
modes = ["shift"]
input_ns = [0.040, 4.5]

[[timing.port]]
name = ["strap_*"]
modes = ["shift"]
input_ns = [0.085, 4.5]

[[timing.port]]
name = ["role_global"]
modes = ["shift"]
input_ns = [4.5, 4.5]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.180, 6.5]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.025, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [-0.075, 4.5]

# Scan chains stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains by location after global placement, and scan_en is held low in functional operation"
