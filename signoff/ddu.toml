include = "signoff/ddu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/views/ddu.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddu_func.sdc"]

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
