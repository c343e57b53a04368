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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers single word transfers alike whatever their burst and protection, and NONSEQ and SEQ alike"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_access.ack", "u_ahb.request", "u_stats.sweep_active"]
reason = "four-phase request and acknowledge levels and the sweep status, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stable"]
modes = ["func"]
reason = "the core domain's synchronized reset is a level on the data input of the fabric side's core-ready synchronizer, which the fabric reset clears; the fabric side sees a core reset two or three fab_clk edges after it"

[[crossing]]
scheme = "qualified"
from = ["u_access.error", "u_access.rdata"]
reason = "answer held stable while the acknowledge is up; the fabric side takes it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.write_q", "u_ahb.word_q", "u_ahb.wdata_q", "u_ahb.port_q", "u_ahb.counter_q"]
reason = "access held stable while the request is up; the core side takes it only after its request synchronizer"
