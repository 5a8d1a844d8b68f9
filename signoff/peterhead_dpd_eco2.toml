include = "signoff/peterhead_dpd.limits.toml"
name = "peterhead_dpd-eco2"
# release 2.1: the patched copy of the RTL, testbench and model, as make writes it
design = "eco/design.json"

# aclk is clk divided by two outside the block, its rising edges on clk's
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/synth/peterhead_dpd.v"
def = "build/eco/flow/eco/peterhead_dpd.def"
gds = "build/eco/flow/gds/peterhead_dpd.gds"

# The ECO uses spare cells and new metal on the routed release 2.0 layout, whose base
# content the ECO stage checks against the digest of the released layout before it starts.
[frozen]
start = "build/flow/route/peterhead_dpd.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 2.1 is a metal-only ECO on the routed release 2.0 database: spare cells and new wiring on M2 to M7, with M8, M9 and their vias as they were"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the 16 chains are stitched by location after global placement; the RTL has the scan ports, with scan_out held low"

# Each reset enters each clock through its own two-flop synchronizer (specification, Resets).
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized into clk and aclk by dpd_reset_sync"

# In scan shift the resets are held inactive and every chain stays within one clock.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan shift holds both resets inactive; the synchronizers' plain flops are scan flops and shift with their own clock"

# The low two address bits of a 32-bit word are not decoded, and the response's low bit is OKAY or SLVERR's 0.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite addresses are word aligned, so the byte offset within a 32-bit word is not decoded"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

# outline, frozen with the RTL: 2:1 at 48% utilization of the trial netlist
[[goal]]
figure = "die_width_um"
min = 243.5
max = 243.6

[[goal]]
figure = "die_height_um"
min = 121.7
max = 121.8

# the change (runs, release 2.1 ECO): no cell added, removed, moved or resized, and only
# the 65 nets that the ECO stage's change list edits routed again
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
max = 65
