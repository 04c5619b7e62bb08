include = "signoff/epazote_ibc_fast.limits.toml"
design = "eco/metal_design.json"

# layout gives another database of the ECO, such as its connected database before routing (-D layout=7_connect)
[vars]
layout = "6_final"

[files]
# synth is the ECO's new netlist: the base's synthesized netlist with the gate table applied (eco/patch_netlist.py)
synth = "build/epazote_ibc_metal/eco_netlist/epazote_ibc.v"
def = "build/epazote_ibc_metal/$layout.def"
gds = "build/epazote_ibc_metal/$layout.gds"

# The metal-only ECO keeps the base's cells in their places, fill included, and every layer from V6 up (M7 and the
# supply mesh's top layers). Its changed nets are routed on M2 to M5 where the router keeps to them, and on M6 where it does not (the plan
# held V5 and M6 as well, which the configuration capture's two nets miss on run R41). Ports, pins and outline stay
# those of releases 1.1 to 1.3.
[frozen]
start = "build/epazote_ibc_spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a functional change through the masks of M1 to M6 and V0 to V5 alone, on the base's final layout"

[[mode]]
name = "func"
sdc = ["constraints/epazote_ibc_fast.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/epazote_ibc_fast.sdc"]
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
reason = "the scan flops are swapped in after the floorplan, and the chains are stitched after the clock tree in its order"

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
from = ["*u_frame.config_data", "*u_core.status_data", "spare_c56_dff_2"]
reason = "held from before the request rises until the acknowledge returns, and captured on the synchronized request, except across a core reset: this release loads the status word at every edge of a core reset, so a capture at its start can take a word that changed within the last core cycle (release history); bit 38 of the configuration word, u_frame.config_data[38] of the RTL, is the spare flop that the ECO took for it (reports/metal_gates.rpt of the ECO's build)"

# Goals of the ECO, set before its first run: no cell added, removed, moved or resized, at most 60 nets routed
# again (the plan's 24 gates and 8 flops give about 50), and release 1.3's power, cell area and duplicate schedule
# goals, since the bit is at 0 in every sign-off run.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "bench_duplicates_schedule_cycles_per_block"
max = 534.3

[[goal]]
figure = "power_mw"
max = 179.0

[[goal]]
figure = "cell_area_um2"
max = 13270.0
