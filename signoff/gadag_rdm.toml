include = ["signoff/gadag_rdm.limits.toml", "signoff/gadag_rdm.bumps.toml"]
design = "design.json"
patience = 4            # a flat block of about 160,000 cells

[files]
synth = "build/synth/gadag_rdm.v"
def = "build/flow/9_routed.def"
gds = "build/flow/gadag_rdm.gds"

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
