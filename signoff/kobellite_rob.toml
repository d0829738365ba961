include = "signoff/kobellite_rob.limits.toml"
design = "design.json"
# the top's timing audit runs single-threaded for over an hour a mode
patience = 3

# the build root, which a run in another folder gives with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/kobellite_rob/synth.v"
def = "$build/kobellite_rob/final.def"
gds = "$build/kobellite_rob/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kobellite_rob.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kobellite_rob.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the routed partition, by the views written from its final database
[[macro]]
name = "rob_port"
lef = "$build/rob_port/rob_port.lef"
gds = "$build/rob_port/final.gds"
lib = { slow = "$build/rob_port/rob_port_SS.lib", typical = "$build/rob_port/rob_port_TT.lib", fast = "$build/rob_port/rob_port_FF.lib" }

# shift mode keeps the functional port environment
[[timing.port]]
name = "lnk*_rx_*"
modes = ["shift"]
input_ns = [0.120, 0.450]

[[timing.port]]
name = "lnk*_credit"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rel*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# scan, at the south edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*.config_request", "*.config_ack", "*.status_request", "*.status_ack"]
reason = "request and acknowledge toggles of the ECC_INJECT copy and the status counters"

[[crossing]]
scheme = "synchroniser"
from = ["*.core_srst_n_held"]
reason = "the core reset, registered on core_clk, reaches the ring copies of the status counters through a synchronizer"

# held copies
[[crossing]]
scheme = "qualified"
from = ["*.config_data*", "*.corrected_hold*", "*.uncorrectable_hold*", "*.free_hold*"]
reason = "held still from the request toggle until the acknowledge returns"

# scan inputs into the partitions
# the partition's views carry the scan arcs, and the functional mode cuts the scan inputs by
# false paths, so each one reads as an asynchronous input into its partition there
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data, which the scan muxes take only while scan_en is high; the functional mode holds scan_en low, so the scan inputs are never sampled there"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, released through the top's reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift, whose first two stages are no scan cells"

[[crossing]]
scheme = "other"
from = ["lnk*_rst_n"]
reason = "each link reset pin goes straight to its partition, which releases it through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
