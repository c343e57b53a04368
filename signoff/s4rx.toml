include = "signoff/s4rx.limits.toml"
design = "designs/s4rx.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/s4rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s4rx/shift.sdc"]
