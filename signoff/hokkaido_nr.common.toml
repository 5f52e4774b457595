# Hokkaido-NR: what the configurations of both speed grades read alike: the design, the layout's files, the
# macros, scan, crossings and the project's own faults. Each grade's configuration adds its limits and modes.
design = "design.json"

# Gate-level runs of the bench on the routed netlist of 89,000 cells simulate about 320 ns a second, so the
# workload run took 8 to 23 minutes with four side by side and the streams run, 2.6 times as long, passed no
# verdict within the default time-out. Every tool gets four times as long.
patience = 4

# The layout's folder; -D layout=FOLDER judges another build's layout.
[vars]
layout = "build/flow/results/asap7/hokkaido_nr/base"

[files]
synth = "build/synth/hokkaido_nr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# faults of the project's own checks
[[fault]]
name = "frozen_cross_decision"
patch = "tests/faults/frozen_cross_decision.patch"
command = "make formal-bridge"
says = "FORMAL BRIDGE FAIL"
