# Sign-off configuration of the intra trial unit
include = "signoff/intra_trial.limits.toml"
design = "design.json"
patience = 4

# clk and aclk come from one source, aclk rising on every second clk edge
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# two fakerams ship as empty stubs and the others OR new data into the stored word
# The views are the kit's without their placeholder power (make flow-kit writes them), because
# [power] macro_mw already gives each SRAM the specification's figure.
[[macro]]
name = "fakeram7_64x256"
lib = "build/kit/macro_libs/fakeram7_64x256.lib"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/kit/macro_libs/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/kit/macro_libs/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
lib = "build/kit/macro_libs/fakeram7_256x256.lib"
model = ["rtl/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "writes answer only OKAY or SLVERR, so bit 0 of the write response is 0; every read is served and answers OKAY; no register reads a 1 in these upper data bits (the identification word has zeros there)"

[[allow]]
what = "unread_input"
names = ["cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the command word's top byte is reserved; registers are word aligned, so the two low address bits are not decoded; protection attributes are not used; registers take at most their low 16 bits by strobe, and table parts ignore the strobes, so the upper two strobes have no effect"
