include = "signoff/epazote_ibc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/epazote_ibc_eco/synth/epazote_ibc.v"
def = "build/epazote_ibc_power/6_final.def"
gds = "build/epazote_ibc_power/6_final.gds"

# Release 1.2 starts from release 1.1's final layout, with the same sources and netlist. Cells change threshold or
# size in place, and the only cells that go are hold cells.
[frozen]
start = "build/epazote_ibc_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["hold*"]
reason = "hold cells that the stitched-again scan chains and the hold margins no longer need, removed by the recovery"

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
reason = "the scan flops are swapped in after the floorplan and stitched by place after the first global placement"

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
reason = "held from before the request rises until the acknowledge returns, and captured on the synchronized request"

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
