# Settings of the routed-design ECO

# Cells swapped for the npc.2 markers that sign-off's DRC found on the
# routed design of run c3_final. Each and2_0 abuts an o21ai or a21boi cell
# or a buf_1, whose npc shapes break npc.2 beside it, and and2_1 has the
# same footprint without the marker.
lappend eco(swaps) \
    _35225_ sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1 \
    _32199_ sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1 \
    _35073_ sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1 \
    _44957_ sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1 \
    _27429_ sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1
