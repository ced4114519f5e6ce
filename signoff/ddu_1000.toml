include = "signoff/ddu.limits.toml"
name = "ddu_1000"
design = "eco/port_acceptance/design.json"

[files]
synth = "build/g1000/flow/synth.v"
def = "build/g1000/flow/final.def"
gds = "build/g1000/flow/views/ddu.gds"

# the functional constraints take the period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/ddu_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_shift.sdc"]

# seven-layer extraction rules, made by flow/tech7.tcl
[[corner]]
name = "SS"
rcx = "build/tech/rcx_patterns_7m.rules"

[[corner]]
name = "TT"
rcx = "build/tech/rcx_patterns_7m.rules"

[[corner]]
name = "FF"
rcx = "build/tech/rcx_patterns_7m.rules"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# seven-layer technology LEF, made by flow/tech7.tcl
[platform]
lef = ["build/tech/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# feed points on the M7 straps every 20 um, as flow/pdn.tcl lists them
[power]
sources.VDD = [["M7", 16.080, 11.080], ["M7", 16.080, 31.080], ["M7", 16.080, 51.080], ["M7", 16.080, 71.080], ["M7", 16.080, 91.080], ["M7", 16.080, 111.080], ["M7", 36.080, 11.080], ["M7", 36.080, 31.080], ["M7", 36.080, 51.080], ["M7", 36.080, 71.080], ["M7", 36.080, 91.080], ["M7", 36.080, 111.080], ["M7", 56.080, 11.080], ["M7", 56.080, 31.080], ["M7", 56.080, 51.080], ["M7", 56.080, 71.080], ["M7", 56.080, 91.080], ["M7", 56.080, 111.080], ["M7", 76.080, 11.080], ["M7", 76.080, 31.080], ["M7", 76.080, 51.080], ["M7", 76.080, 71.080], ["M7", 76.080, 91.080], ["M7", 76.080, 111.080], ["M7", 96.080, 11.080], ["M7", 96.080, 31.080], ["M7", 96.080, 51.080], ["M7", 96.080, 71.080], ["M7", 96.080, 91.080], ["M7", 96.080, 111.080], ["M7", 116.080, 11.080], ["M7", 116.080, 31.080], ["M7", 116.080, 51.080], ["M7", 116.080, 71.080], ["M7", 116.080, 91.080], ["M7", 116.080, 111.080], ["M7", 136.080, 11.080], ["M7", 136.080, 31.080], ["M7", 136.080, 51.080], ["M7", 136.080, 71.080], ["M7", 136.080, 91.080], ["M7", 136.080, 111.080], ["M7", 156.080, 11.080], ["M7", 156.080, 31.080], ["M7", 156.080, 51.080], ["M7", 156.080, 71.080], ["M7", 156.080, 91.080], ["M7", 156.080, 111.080], ["M7", 176.080, 11.080], ["M7", 176.080, 31.080], ["M7", 176.080, 51.080], ["M7", 176.080, 71.080], ["M7", 176.080, 91.080], ["M7", 176.080, 111.080], ["M7", 196.080, 11.080], ["M7", 196.080, 31.080], ["M7", 196.080, 51.080], ["M7", 196.080, 71.080], ["M7", 196.080, 91.080], ["M7", 196.080, 111.080], ["M7", 216.080, 11.080], ["M7", 216.080, 31.080], ["M7", 216.080, 51.080], ["M7", 216.080, 71.080], ["M7", 216.080, 91.080], ["M7", 216.080, 111.080], ["M7", 236.080, 11.080], ["M7", 236.080, 31.080], ["M7", 236.080, 51.080], ["M7", 236.080, 71.080], ["M7", 236.080, 91.080], ["M7", 236.080, 111.080], ["M7", 256.080, 11.080], ["M7", 256.080, 31.080], ["M7", 256.080, 51.080], ["M7", 256.080, 71.080], ["M7", 256.080, 91.080], ["M7", 256.080, 111.080]]
sources.VSS = [["M7", 6.080, 11.080], ["M7", 6.080, 31.080], ["M7", 6.080, 51.080], ["M7", 6.080, 71.080], ["M7", 6.080, 91.080], ["M7", 6.080, 111.080], ["M7", 26.080, 11.080], ["M7", 26.080, 31.080], ["M7", 26.080, 51.080], ["M7", 26.080, 71.080], ["M7", 26.080, 91.080], ["M7", 26.080, 111.080], ["M7", 46.080, 11.080], ["M7", 46.080, 31.080], ["M7", 46.080, 51.080], ["M7", 46.080, 71.080], ["M7", 46.080, 91.080], ["M7", 46.080, 111.080], ["M7", 66.080, 11.080], ["M7", 66.080, 31.080], ["M7", 66.080, 51.080], ["M7", 66.080, 71.080], ["M7", 66.080, 91.080], ["M7", 66.080, 111.080], ["M7", 86.080, 11.080], ["M7", 86.080, 31.080], ["M7", 86.080, 51.080], ["M7", 86.080, 71.080], ["M7", 86.080, 91.080], ["M7", 86.080, 111.080], ["M7", 106.080, 11.080], ["M7", 106.080, 31.080], ["M7", 106.080, 51.080], ["M7", 106.080, 71.080], ["M7", 106.080, 91.080], ["M7", 106.080, 111.080], ["M7", 126.080, 11.080], ["M7", 126.080, 31.080], ["M7", 126.080, 51.080], ["M7", 126.080, 71.080], ["M7", 126.080, 91.080], ["M7", 126.080, 111.080], ["M7", 146.080, 11.080], ["M7", 146.080, 31.080], ["M7", 146.080, 51.080], ["M7", 146.080, 71.080], ["M7", 146.080, 91.080], ["M7", 146.080, 111.080], ["M7", 166.080, 11.080], ["M7", 166.080, 31.080], ["M7", 166.080, 51.080], ["M7", 166.080, 71.080], ["M7", 166.080, 91.080], ["M7", 166.080, 111.080], ["M7", 186.080, 11.080], ["M7", 186.080, 31.080], ["M7", 186.080, 51.080], ["M7", 186.080, 71.080], ["M7", 186.080, 91.080], ["M7", 186.080, 111.080], ["M7", 206.080, 11.080], ["M7", 206.080, 31.080], ["M7", 206.080, 51.080], ["M7", 206.080, 71.080], ["M7", 206.080, 91.080], ["M7", 206.080, 111.080], ["M7", 226.080, 11.080], ["M7", 226.080, 31.080], ["M7", 226.080, 51.080], ["M7", 226.080, 71.080], ["M7", 226.080, 91.080], ["M7", 226.080, 111.080], ["M7", 246.080, 11.080], ["M7", 246.080, 31.080], ["M7", 246.080, 51.080], ["M7", 246.080, 71.080], ["M7", 246.080, 91.080], ["M7", 246.080, 111.080]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk tree to the ctl_clk tree"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb"]
reason = "registers are whole 32-bit words: the interface ignores address bits 1:0 and the write strobes"

[[allow]]
what = "unread_input"
names = ["samp_req_data[36]", "samp_req_data[37]", "samp_req_data[38]", "samp_req_data[39]", "samp_req_data[40]", "samp_req_data[41]", "samp_req_data[42]", "samp_req_data[43]", "samp_req_data[44]", "samp_req_data[45]", "samp_req_data[46]", "samp_req_data[47]", "samp_req_data[48]", "samp_req_data[49]", "samp_req_data[50]", "samp_req_data[51]", "samp_req_data[52]", "samp_req_data[53]", "samp_req_data[54]", "samp_req_data[55]", "samp_req_data[56]", "samp_req_data[57]", "samp_req_data[58]", "samp_req_data[59]", "samp_req_data[60]", "samp_req_data[61]", "samp_req_data[62]", "samp_req_data[63]"]
reason = "reserved bits of the sampler request word, ignored by the interface"

[[allow]]
what = "unread_input"
names = ["l2_rd_ret_tag[6]"]
reason = "the kind bit of a read tag is for the L2; the unit finds the read by tag bits 5:0"
