include = ["signoff/amr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk_acq", "clk_cfg"]]

[files]
synth = "build/amr/results/1_synth.v"
odb = "build/amr/results/6_final.odb"
gds = "build/amr/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"
