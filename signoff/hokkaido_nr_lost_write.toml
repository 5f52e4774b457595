# Hokkaido-NR release 1.3: release 1.2's routed layout with the lost-write flag
# added in the metal layers on spare cells

include = "signoff/hokkaido_nr.limits.toml"
design = "eco/design.json"

# Gate-level runs of the bench on the routed netlist simulate about 320 ns a second, so every tool gets four
# times as long.
patience = 4

[files]
synth = "build/eco/synth/hokkaido_nr.v"
def = "build/flow/results/asap7/hokkaido_nr/lost_write/6_final.def"
gds = "build/flow/results/asap7/hokkaido_nr/lost_write/6_final.gds"

# The change is made in the metal layers alone, so the layout is compared with release 1.2's routed layout as make
# rebuilds it.
[frozen]
start = "build/flow/results/asap7/hokkaido_nr/base/6_final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_bridge_sdfhx1_0", "spare_bridge_sdfhx1_1", "spare_crossings_sdfhx1_1"]
reason = "the flag and its two pending registers are spare scan flip-flops whose clock pins were tied low and now join hclk leaves of the tree; no clock cell is added, moved or resized"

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

# The change touches 35 nets: 18 new ones and 17 whose pins change (sources, the two clock leaves, two scan
# enables, two scan links, LOAD[2]'s driver and the clusters' tie nets). Nothing else is routed again.
[[goal]]
figure = "nets_rerouted"
max = 35

# modes
[[mode]]
name = "func"
sdc = ["constraints/hokkaido_nr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hokkaido_nr.shift.sdc"]

# SRAM macros, simulated by our own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched after placement; the RTL reads no scan_in and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "bursts are served beat by beat, so burst type, protection and lock carry nothing, and NONSEQ and SEQ are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the reset synchronizers are not on a chain, so shift keeps the functional reset structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_write_fifo.write_gray*", "u_ahb_bridge.u_write_fifo.release_gray*", "u_ahb_bridge.req_toggle",
        "u_ahb_bridge.ack_toggle", "u_ahb_bridge.grant_hold", "u_reset_cross_bus.rst_out",
        "u_ahb_bridge.u_cross_rst_sync.q"]
gated_by = ["u_ahb_bridge.u_cross_rst_sync.q", "u_reset_cross_engine.rst_out", "u_ahb_bridge.u_bus_side_sync.q"]
reason = "Gray pointers of the write FIFO, toggles of the register read handshake, the load grant, and the bus side's crossing reset and its registered copy, each into a two-stage hnr_sync held by the crossing resets"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_write_fifo.mem*", "u_ahb_bridge.read_addr*", "u_ahb_bridge.read_hold*"]
reason = "FIFO words read only behind the synchronized write pointer, the read address held while the synchronized request is pending, and the read data held until the synchronized acknowledge"
