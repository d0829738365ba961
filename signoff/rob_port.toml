include = "signoff/rob_port.limits.toml"
design = "designs/rob_port.json"

# the build root, which a run in another folder gives with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rob_port/synth.v"
def = "$build/rob_port/final.def"
gds = "$build/rob_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_port.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the top's pool memories, for the testbench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# port environment, as at the top's pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# link receive, the top's link budgets plus its port buffers
[[timing.port]]
name = "lnk_rx_*"
input_ns = [0.120, 0.510]
against = "pin"

[[timing.port]]
name = "lnk_credit"
output_ns = [0.0, 0.560]
against = "pin"

# core ports, registered on both sides of the partition edge
[[timing.port]]
name = ["core_srst_n", "beat_hold", "slot_valid", "slot_id", "read_hold", "pool_done", "channel_held"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["beat_*", "slot_take", "read_valid", "read_slot", "read_stream"]
output_ns = [-0.030, 0.130]

# register ring, one stop per partition
[[timing.port]]
name = ["ring_srst_n", "station", "ring_in_*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.5]

# scan, routed from the top's south edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["*.publish_gray*", "*.read_gray*"]
reason = "Gray-coded fifo pointers that move one step per source cycle, except the read pointer's jump after a core reset, which the link side uses only once the reset handshake has closed"

# fifo reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["*.reset_request", "*.reset_acknowledge"]
reason = "four-phase request and acknowledge by which the read side takes the published fifo pointer after a core reset"

# reset indications
[[crossing]]
scheme = "synchroniser"
from = ["*u_link_counters.srst_n_held"]
reason = "the link reset, registered on lnk_clk, reaches the link counters' ring side through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.core_srst_held", "*u_core_counters.srst_n_held"]
reason = "the core reset, registered on core_clk, reaches the link side of the fifo and the core counters' ring side through synchronizers"

# ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*.config_request", "*.config_acknowledge", "*_counters.request", "*_counters.acknowledge"]
reason = "four-phase request and acknowledge of the configuration copy and the counter snapshots"

# fifo words
[[crossing]]
scheme = "qualified"
from = ["*.g_entry*.word*"]
reason = "an entry is read only once the synchronized write pointer has passed it"

# configuration and counter copies
[[crossing]]
scheme = "qualified"
from = ["*.config_hold*", "*_counters.snapshot*"]
reason = "held still from the request until the acknowledge returns"

# link reset pin
[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through the link reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
modes = ["shift"]
reason = "the same synchronizer in shift, whose first two stages are no scan cells"

# scan enable in shift
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "high for the whole shift and changed only between shift and capture. Its budget counts from core_clk, and it also reaches the test enables of the link domain's clock gates"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test control of the interface, held by case analysis in both modes, that no partition logic reads"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
