include = "signoff/cedch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/cedch.v"
odb = "build/flow/final/cedch.odb"
gds = "build/flow/final/cedch.gds"

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; in functional mode scan_en and test_mode are low"

# POWER

[power]
mode = "func"
