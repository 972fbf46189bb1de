include = ["signoff/gadag_rdm.limits.toml", "signoff/gadag_rdm.bumps.toml"]
design = "design.json"
patience = 4            # a flat block of about 160,000 cells

# The layout after the ECO by default; stage = "9_routed" reads the routes before it.
[vars]
stage = "10_eco"

[files]
synth = "build/synth/gadag_rdm.v"
def = "build/flow/$stage.def"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan ports are idle in func; the SDC still times the chains' end flops to
# their pins there, with a nominal delay, so the chains never go unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# APB slave without wait states and with word addresses (interface, APB registers).
[[allow]]
what = "constant_output"
names = ["pready"]
reason = "every transfer completes in its access phase, so pready is tied high"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of paddr is not decoded"

# Scan chains are swapped in and stitched in the layout flow.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

# CLOCK-DOMAIN CROSSINGS
# The descriptor queue is an asynchronous FIFO between pclk and clk, and status reaches pclk
# through a Gray count (integration notes, Clocks and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_ctrl.ignored_gray", "u_desc_queue.apb_ack", "u_desc_queue.apb_hold", "u_desc_queue.apb_request", "u_desc_queue.core_ack", "u_desc_queue.core_hold", "u_desc_queue.core_request", "u_desc_queue.read_gray", "u_desc_queue.write_gray"]
reason = "Gray pointers of the descriptor queue, the Gray count of ignored frees, and the request and acknowledge pairs of the reset handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.meta"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.meta"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_queue.entries"]
reason = "queue entries are written on pclk and read on clk only below the synchronized write pointer"
