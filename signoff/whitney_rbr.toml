include = "signoff/whitney_rbr.limits.toml"
design = "designs/whitney_rbr.json"
patience = 4

[files]
synth = "build/whitney_rbr/synth.v"
odb = "build/whitney_rbr/final.odb"
gds = "build/whitney_rbr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/whitney_rbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitney_rbr_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rbr_port"
# The top is laid out with the abstract whose M6 obstruction is cut down to
# a ring at the outline (flow/whitney_rbr/setup.tcl, ring_abstract), and
# blocks the inside with routing obstructions of its own: global routing
# cut the M7 capacity over every M6 obstruction of a block. The merged GDS
# holds the partitions whole, so DRC sees any top wire over them.
lef = "build/whitney_rbr/rbr_port_ring.lef"
gds = "build/rbr_port/final.gds"
lib = { slow = "build/rbr_port/rbr_port_slow.lib", typical = "build/rbr_port/rbr_port_typical.lib", fast = "build/rbr_port/rbr_port_fast.lib" }

[[macro]]
name = "rbr_switch"
lef = "build/whitney_rbr/rbr_switch_ring.lef"
gds = "build/rbr_switch/final.gds"
lib = { slow = "build/rbr_switch/rbr_switch_slow.lib", typical = "build/rbr_switch/rbr_switch_typical.lib", fast = "build/rbr_switch/rbr_switch_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains by location after global placement, which also rewires the partitions' scan_in pins into the top's chains; scan_en is held low in functional operation, where those pins feed only the partitions' SI pins"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]"]
reason = "every access is a full word, so the size and the byte address are not decoded, and SEQ and NONSEQ are handled alike"
