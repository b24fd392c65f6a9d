include = ["signoff/amr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk_acq", "clk_cfg"]]

# the ECO changes no function, so the frozen synthesized netlist stands
[files]
synth = "build/amr/results/1_synth.v"
odb = "build/amr_eco/results/6_final.odb"
gds = "build/amr_eco/results/6_final.gds"

# Sign-off takes own rules as given, without the 1.12 and 0.88 that it applies to the kit's nominal
# rules, so the slow and fast corners read copies scaled by those factors.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/rcx_eco_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/rcx_eco.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/rcx_eco_fast.rules"

[frozen]
start = "build/amr/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]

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

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32 bits wide and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has a writable bit above bit 11, so write data bits 31:12 and their byte strobes are ignored"

[[allow]]
what = "unread_input"
names = ["rd0_req_offset[15]", "rd1_req_offset[15]"]
reason = "sample positions are taken modulo 8 x S, which divides 2**15, so the offset's sign bit cannot change a position"

# Added, removed and resized instances against the frozen count: 27,381 standard cells without fill,
# decap, tap or antenna cells in the frozen routed database of run r50 (make cells).
[[goal]]
figure = "changed_instances_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / 27381"
max = 15
