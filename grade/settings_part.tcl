# The partition of the 1.12 GHz grade (specification, section "1.12 GHz grade"): the settings
# that differ from release 1.5's, sourced after flow/settings_part.tcl.

# the core of release 1.5, so that the outline and the pins drop in where 1.5 stands
set core_size {101.088 82.080}

# Repair works to 25 ps of setup slack in place of 0: the grade's flat timing asks +20 ps
# across the levels, and with the SLVT clock gates the first build left the pack and unpack
# channels at +20 ps on the router's own extraction.
set setup_margin 25

# The partition's latency views leave the spare flops out: their clock pins are tied, so with
# them the mean read -inf (design review, row E88), and the top's tree could not take up the
# gap to the partitions' registers.
set latency_skip {spare_*}
