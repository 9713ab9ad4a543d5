# The top of the 1.12 GHz grade (specification, section "1.12 GHz grade"): the settings that
# differ from release 1.5's, sourced after flow/settings_top.tcl. The outline, the notch and
# the pins follow from the partition's outline and pins, which the grade keeps.

# Repair behind the tree works to 40 ps of setup slack in place of 5: the grade's sign-off
# asks +20 ps of flat setup; at 5 ps the first build left fourteen endpoints of the tile
# engine and the L2 port between 0 and 20 ps on the router's own extraction, and at 25 ps
# builds 6 to 13 left their worst ends between +12 and +21 ps, a different class each time.
set setup_margin 40

# The reset pins' own buffers, which repair may not size: the flow's BUFx2 at axil_rst_n took
# 45 ps of the register link's reset path to drive the five reset gates beside their ports,
# and rst_n drives the L2 valids' gates 130 um away, at the west end of the south edge.
set port_buffer_by_port {rst_n BUFx12f_ASAP7_75t_SL axil_rst_n BUFx6f_ASAP7_75t_SL}

# The buffers of the ports that a reset gates stay as the RTL has them: setup repair takes out
# buffers in its way, and the sign-off asks a buffer between logic and every port.
set keep_cells {u_reset_gate_*_buffer}
