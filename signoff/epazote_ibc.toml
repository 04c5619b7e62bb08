include = "signoff/epazote_ibc.limits.toml"
design = "design.json"

[files]
synth = "build/epazote_ibc/synth/epazote_ibc.v"
def = "build/epazote_ibc/6_final.def"
gds = "build/epazote_ibc/6_final.gds"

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
