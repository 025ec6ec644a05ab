include = "signoff/rwe.limits.toml"
design = "build/release-1.1/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[vars]
build = "build/rwe"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins a chain's clk flops to its axil_clk flops"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset reaches only its own two-stage synchronizer, which releases it on its clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive while the chains shift"
