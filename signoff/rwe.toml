include = "signoff/rwe.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/rwe/1_synth.v"
odb = "build/rwe/final.odb"
gds = "build/rwe/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rwe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the synthesized netlist has the ports but no chains"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"
