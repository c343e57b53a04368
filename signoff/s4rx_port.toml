include = "signoff/s4rx_port.limits.toml"
design = "designs/s4rx_port.json"

[files]
synth = "build/s4rx_port/synth/s4rx_port.v"
def = "build/s4rx_port/s4rx_port.final.def"
gds = "build/s4rx_port/results/ihp-sg13g2/s4rx_port/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/s4rx_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s4rx_port/shift.sdc"]

[[timing.port]]
name = ["phy_*"]  # the top's 3.8 ns plus 0.5 ns of band wire and port buffer
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["fs_stat*"]  # the top's 3.8 ns plus 0.5 ns of band wire and port buffer
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["np_*"]  # the top's 3.4 ns plus 0.2 ns for the north strip
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["cfg_*", "st_*", "core_rst_n", "scan_*"]  # from and to the band's registers
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[allow]]
what = "unread_input"
names = ["cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no port register has bits 31 and 30; the configuration bus is a full word for every port"
