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

# Ring input: port 300 ps, the top 113 (global) or 238 (local) after the ring's 500 or 375
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 0.613]

# Ring output: port 180 ps, the top 233 (global) or 358 (local) before the ring's 500 or 375
[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 0.733]

# Request to the switch grant register: port 460 ps, top 30, switch 423
[[timing.port]]
name = ["req_eject", "req_pref_ccw", "req_class", "req_reserved"]
modes = ["func"]
output_ns = [0.0, 0.453]

# Head ready, ejected flit, injection request and events: port 300 ps, the rest to the switch or the top
[[timing.port]]
name = ["req_head_ready", "ej_*", "ig_req", "event_pulse"]
modes = ["func"]
output_ns = [0.0, 0.613]

# Reservation, credit return and scan outputs: port 250 ps, the rest to the switch or the top
[[timing.port]]
name = ["rsv_*", "deq_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.663]

# Grant into the output select: switch 180 ps, top 30, port 703
[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
input_ns = [0.0, 0.210]

# Queue write from the switch output register: switch 280 ps, top 30, port 603
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.310]

# Injection inhibit from the top register into the output select: top 300 ps, port 613
[[timing.port]]
name = ["ig_inhibit"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Configuration from the top register block: top 350 ps, port 563
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

# Power-on clear into the pass-path valid bits and the output select: top 350 ps, port 563
[[timing.port]]
name = ["pass_clear"]
modes = ["func"]
input_ns = [0.0, 0.350]

# Reset, straps, role and scan inputs into one register beside the pin: port 150 ps
[[timing.port]]
name = ["rst_n", "role_global", "strap_*", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.763]

# Driver and load of every port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift at 100 MHz: the top's 4 ns at its pins and 0.5 ns of its own
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains by location after global placement, and scan_en is held low in functional operation"
