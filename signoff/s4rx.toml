include = "signoff/s4rx.limits.toml"
design = "designs/s4rx.json"
patience = 2

[files]
synth = "build/s4rx/synth/s4rx.v"
def = "build/s4rx/s4rx.final.def"
gds = "build/s4rx/results/ihp-sg13g2/s4rx/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/s4rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s4rx/shift.sdc"]

# Scan ports are quiet in functional mode; a quarter of the core period keeps their hold and setup checked.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[macro]]
name = "s4rx_port"
lef = "build/s4rx_port/views/s4rx_port.lef"
gds = "build/s4rx_port/views/s4rx_port.gds"
lib = { slow = "build/s4rx_port/views/s4rx_port_slow.lib", typical = "build/s4rx_port/views/s4rx_port_typ.lib", fast = "build/s4rx_port/views/s4rx_port_fast.lib" }
