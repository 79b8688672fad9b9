# Top level: the spine, the PLL and the four placed slices
include = "signoff/mehsana_l2p.limits.toml"
design = "designs/mehsana_l2p.json"
patience = 6

[files]
synth = "build/top/synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mehsana_l2p_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mehsana_l2p_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64_model.sv"]

[[macro]]
name = "clk_pll"
lef = "views/clk_pll.lef"
lib = { slow = "views/clk_pll_ss.lib", typical = "views/clk_pll_tt.lib", fast = "views/clk_pll_ff.lib" }
model = ["views/clk_pll_model.sv"]

[[macro]]
name = "l2p_slice"
lef = "build/slice/abstract/l2p_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/abstract/l2p_slice_ss.lib", typical = "build/slice/abstract/l2p_slice_tt.lib", fast = "build/slice/abstract/l2p_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the own placement scripts; the RTL declares the ports only"
