include = "signoff/epazote_ibc_tall.limits.toml"
design = "tall/design.json"

# layout gives another database of the derivative's flow, such as a stage's (-D layout=5_route), for a run of some
# checks
[vars]
layout = "6_final"

[files]
synth = "build/epazote_ibc_tall/synth/epazote_ibc.v"
def = "build/epazote_ibc_tall/$layout.def"
gds = "build/epazote_ibc_tall/$layout.gds"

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
reason = "held from before the request rises until the acknowledge returns, since the sender loads it only out of reset and while its request and synchronized acknowledge are low, and captured on the synchronized request"

# The RTL assertions of tall/transfer_hold.patch hold each transfer word while the receiver's synchronizer or
# acknowledge still holds a transfer; with the status word loaded again in a core reset, the core_resets run fails.
[[fault]]
name = "status_loaded_in_reset"
patch = "tall/faults/status_loaded_in_reset.patch"
build = "make GRADE=tall source"
command = "make GRADE=tall bench-assert BENCH_RUNS=core_resets BENCH_SEEDS=1"
says = "_seed1 FAIL"

# Goals of the derivative, set before its first layout run and derived in the specification's section on it from
# releases 1.2 and 1.4's base. Its hold cells (at most 1,755) and SLVT share (at most 10%) are held by make
# hold-cells and make check-floorplan.
[[goal]]
figure = "bench_duplicates_schedule_cycles_per_block"
max = 534.3

[[goal]]
figure = "power_mw"
max = 162.5

[[goal]]
figure = "cell_area_um2"
max = 11900.0
