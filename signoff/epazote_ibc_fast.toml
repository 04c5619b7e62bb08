include = "signoff/epazote_ibc_fast.limits.toml"
design = "grade/design.json"

# layout gives another database of the grade's flow, such as a stage's (-D layout=5_route), for a run of some checks
[vars]
layout = "6_final"

[files]
synth = "build/epazote_ibc_fast/synth/epazote_ibc.v"
def = "build/epazote_ibc_fast/$layout.def"
gds = "build/epazote_ibc_fast/$layout.gds"

# The 1.55 GHz grade is a new implementation from the RTL, in the outline and with the pins of the 1.41 GHz grade,
# so that the chip can place either grade in the same spot. Everything inside the outline is the grade's own.
[frozen]
start = "build/epazote_ibc_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the outline, ports and pin placement of releases 1.1 and 1.2"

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
from = ["*u_frame.config_data", "*u_core.status_data"]
reason = "held from before the request rises until the acknowledge returns, and captured on the synchronized request, except across a core reset: this release loads the status word at every edge of a core reset, so a capture at its start can take a word that changed within the last core cycle (release history)"

# Goals of the grade, set before its first layout run. Throughput of the duplicate workload on the slot schedule's
# own time base, as in release 1.1, whose cycle behavior the grade keeps.
[[goal]]
figure = "bench_duplicates_schedule_cycles_per_block"
max = 534.3

# Power at most release 1.1's 162.90 mW scaled by the clock ratio 709 / 645, and cell area at most 110% of release
# 1.1's 12,064.2 um2 (run R19).
[[goal]]
figure = "power_mw"
max = 179.0

[[goal]]
figure = "cell_area_um2"
max = 13270.0
