include = "signoff/epazote_ibc.limits.toml"
design = "eco/design.json"

# layout gives another database of the recovery, such as a stage's (-D layout=7_vt), for a run of some checks
[vars]
layout = "6_final"

[files]
synth = "build/epazote_ibc_eco/synth/epazote_ibc.v"
def = "build/epazote_ibc_power/$layout.def"
gds = "build/epazote_ibc_power/$layout.gds"

# Release 1.2 starts from release 1.1's final layout, with the same sources and netlist. Cells change threshold or
# size in place. The cells that go are hold cells, and the buffers and inverters of the old scan links that the
# chains stitched again leave without loads, which the scan stage lists in reports/recover_scan_removed.txt.
[frozen]
start = "build/epazote_ibc_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["hold*", "_080899_", "_080914_", "_082362_", "_082371_", "_083990_", "_085041_", "_085066_", "_085823_",
    "_085829_", "_085847_", "_085850_", "_085857_", "_085862_", "_087522_", "_088187_", "_088195_", "_089020_",
    "_089821_", "_089828_", "_089839_", "_089850_", "_091759_", "_094132_", "_094406_", "_094409_", "_094538_",
    "_094542_", "_094995_", "load_slew14963", "load_slew8596", "load_slew8608", "rebuffer1041", "rebuffer1065",
    "rebuffer1228", "rebuffer1246", "rebuffer1384", "rebuffer15013", "rebuffer15015", "rebuffer15055",
    "rebuffer1580", "rebuffer1803", "rebuffer1804", "rebuffer1878", "rebuffer2066", "rebuffer2073", "rebuffer2135",
    "rebuffer2226", "rebuffer2264", "rebuffer4037", "rebuffer4064", "rebuffer4109", "rebuffer4301", "rebuffer4331",
    "rebuffer4667", "rebuffer4668", "rebuffer4669", "rebuffer4753", "rebuffer4756", "rebuffer4825", "rebuffer4830",
    "rebuffer4860", "rebuffer4863", "rebuffer4868", "rebuffer4872", "rebuffer4880", "rebuffer5076", "rebuffer5077",
    "rebuffer5078", "rebuffer5118", "rebuffer5121", "rebuffer5160", "rebuffer5183", "rebuffer5257", "rebuffer5270",
    "rebuffer5271", "rebuffer5295", "rebuffer5296", "rebuffer5297", "rebuffer5298", "rebuffer5299", "rebuffer5300",
    "rebuffer5340", "rebuffer5357", "rebuffer5388", "rebuffer5389", "rebuffer5394", "rebuffer5395", "rebuffer5398",
    "rebuffer5404", "rebuffer5410", "rebuffer5411", "rebuffer5414", "rebuffer5417", "rebuffer5419", "rebuffer5420",
    "rebuffer5421", "rebuffer5422", "rebuffer5423", "rebuffer5424", "rebuffer5427", "rebuffer5430", "rebuffer5432",
    "rebuffer5433", "rebuffer5436", "rebuffer5440", "rebuffer5443", "rebuffer5447", "rebuffer5449", "rebuffer5451",
    "rebuffer5453", "rebuffer5454", "rebuffer5464", "rebuffer5466", "rebuffer5477", "rebuffer5485", "rebuffer5486",
    "rebuffer5488", "rebuffer5490", "rebuffer5491", "rebuffer5496", "rebuffer5498", "rebuffer5499", "rebuffer5500",
    "rebuffer5502", "rebuffer5507", "rebuffer5508", "rebuffer5515", "rebuffer5518", "rebuffer5521", "rebuffer5522",
    "rebuffer5523", "rebuffer5525", "rebuffer5526", "rebuffer5527", "rebuffer5529", "rebuffer5532", "rebuffer5534",
    "rebuffer5535", "rebuffer5538", "rebuffer5540", "rebuffer5541", "rebuffer5543", "rebuffer5544", "rebuffer5559",
    "rebuffer5569", "rebuffer5571", "rebuffer5575", "rebuffer5577", "rebuffer5578", "rebuffer5579", "rebuffer5582",
    "rebuffer5583", "rebuffer5584", "rebuffer5585", "rebuffer5586", "rebuffer5587", "rebuffer5588", "rebuffer5589",
    "rebuffer5591", "rebuffer5593", "rebuffer5594", "rebuffer5596", "rebuffer5597", "rebuffer5598", "rebuffer5600",
    "rebuffer5601", "rebuffer5602", "rebuffer5603", "rebuffer5604", "rebuffer5607", "rebuffer5609", "rebuffer5610",
    "rebuffer5611", "rebuffer5612", "rebuffer5617", "rebuffer5620", "rebuffer5628", "rebuffer5630", "rebuffer5631",
    "rebuffer5633", "rebuffer5636", "rebuffer5642", "rebuffer5643", "rebuffer5645", "rebuffer5647", "rebuffer5649",
    "rebuffer5654", "rebuffer5657", "rebuffer5658", "rebuffer5663", "rebuffer5669", "rebuffer5670", "rebuffer5674",
    "rebuffer5679", "rebuffer5680", "rebuffer5682", "rebuffer5689", "rebuffer5691", "rebuffer5696", "rebuffer5698",
    "rebuffer5700", "rebuffer5701", "rebuffer5702", "rebuffer5704", "rebuffer5706", "rebuffer5710", "rebuffer5711",
    "rebuffer5713", "rebuffer5714", "rebuffer5715", "rebuffer5718", "rebuffer5721", "rebuffer5722", "rebuffer5723",
    "rebuffer5729", "rebuffer5733", "rebuffer5736", "rebuffer5739", "rebuffer5746", "rebuffer5748", "rebuffer5750",
    "rebuffer5753", "rebuffer5754", "rebuffer5755", "rebuffer5762", "rebuffer5763", "rebuffer5805", "rebuffer5821",
    "rebuffer5839", "rebuffer5843", "rebuffer5845", "rebuffer5847", "rebuffer5931", "rebuffer607", "rebuffer6100",
    "rebuffer6117", "rebuffer6171", "rebuffer6172", "rebuffer6173", "rebuffer6174", "rebuffer6178", "rebuffer6187",
    "rebuffer6199", "rebuffer6212", "rebuffer6218", "rebuffer6220", "rebuffer625", "rebuffer6419", "rebuffer6442",
    "rebuffer6443", "rebuffer6494", "rebuffer6542", "rebuffer6548", "rebuffer8041", "rebuffer8064", "rebuffer832",
    "rebuffer8327", "rebuffer8330", "rebuffer8333", "rebuffer8334", "rebuffer8336", "rebuffer8339", "rebuffer8342",
    "rebuffer8343", "rebuffer8771", "rebuffer8772", "rebuffer8789", "rebuffer8790", "rebuffer8793", "rebuffer8795",
    "rebuffer8873", "rebuffer891", "rebuffer9550", "rebuffer973", "rebuffer9888", "rebuffer9919", "rebuffer9935",
    "rebuffer9936", "rebuffer9937", "rebuffer998"]
reason = "hold cells that the chains stitched again and the hold margins no longer need, and the cells of the old scan links"

[[mode]]
name = "func"
sdc = ["constraints/epazote_ibc.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/epazote_ibc.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, stitched by place after the first global placement, and stitched again in the clock tree's order by the recovery"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two plain flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes every register's reset straight from its pin"

[[crossing]]
scheme = "synchroniser"
from = ["*u_frame.config_request", "*u_core.config_acknowledge", "*u_core.status_request", "*u_frame.status_acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["*u_frame.config_data", "*u_core.status_data"]
reason = "held from before the request rises until the acknowledge returns, and captured on the synchronized request, except across a core reset: this release loads the status word at every edge of a core reset, so a capture at its start can take a word that changed within the last core cycle (release history)"

# Throughput of the duplicate workload on the slot schedule's own time base, as in release 1.1: the RTL and the
# cases are the same.
[[goal]]
figure = "bench_duplicates_schedule_cycles_per_block"
max = 534.3

# Recovery goals against release 1.1's sign-off (run R19: cell area 12,064.2 um2, power 162.903 mW of which
# 101.160 mW in the macros, leakage 2.429 mW). Cell area and standard-cell power at most 98% of release 1.1's.
[[goal]]
figure = "cell_area_um2"
max = 11822.9

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 60.51

# Power and leakage below release 1.1's. Leakage is held 0.03 mW lower still, about a fifth of the 0.16 mW that
# the SLVT cells leak at the typical corner, since the threshold swaps take most of them.
[[goal]]
figure = "power_mw"
max = 162.9

[[goal]]
figure = "leakage_power_mw"
max = 2.40
