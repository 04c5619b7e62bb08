include = "signoff/epazote_ibc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/epazote_ibc_eco/synth/epazote_ibc.v"
def = "build/epazote_ibc_eco/6_final.def"
gds = "build/epazote_ibc_eco/6_final.gds"

# Release 1.1 starts from release 1.0's final layout. The ECO removes only the gates of the intake register's old
# next-state function, which nothing else reads.
[frozen]
start = "build/epazote_ibc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_106237_", "_106238_", "_106239_", "_106240_", "_106241_", "_106324_", "_117017_", "_125314_"]
reason = "gates of the old next-state function of u_intake.a_present that nothing else reads, removed by the ECO"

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
reason = "held from before the request rises until the acknowledge returns, and captured on the synchronized request, except across a core reset: this release loads the status word at every edge of a core reset, so a capture at its start can take a word that changed within the last core cycle (release history)"

# Throughput of the duplicate workload on the slot schedule's own time base (stall cycles left out of the span), at
# least what the schedule of the specification predicts once the dropped seeds take no slot: 534.3 cycles per
# block, from the case generator's estimate.
[[goal]]
figure = "bench_duplicates_schedule_cycles_per_block"
max = 534.3

# ECO goals, bounds set from the first ECO run (run R17: 486 cells added, 1,192 nets routed again)
[[goal]]
figure = "cells_added"
max = 510.0

[[goal]]
figure = "nets_rerouted"
max = 1250.0
