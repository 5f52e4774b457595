# Next-state logic of the bridge, read after the RTL

hierarchy -top hnr_ahb_bridge
proc
chformal -remove
flatten

# State and wires that the checks read are exposed before memory cleans up,
# so that a fault that leaves one of them unread still builds.
expose w:lost w:pending w:pending_late w:push w:cross_rst_hclk w:req_copy w:bus_side_rst
expose w:u_write_fifo.write_bin w:u_write_fifo.write_gray
expose w:u_write_fifo.fetch_bin w:u_write_fifo.fetch_gray w:u_write_fifo.release_bin w:u_write_fifo.release_gray
expose w:u_write_fifo.u_release_sync.first w:u_write_fifo.release_gray_sync
expose w:u_write_fifo.u_write_sync.first w:u_write_fifo.write_gray_sync
memory

# FIFO words, flip-flops once memory has mapped them
expose w:u_write_fifo.mem*
opt_clean -purge

# flip-flops turned into ports
expose -evert-dff t:$dff
opt_clean -purge
rename hnr_ahb_bridge bridge_next
check -assert
write_json bridge_next.json
write_verilog -noattr bridge_next.v
