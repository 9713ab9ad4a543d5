# ECO 5: power recovery settings of the partition (specification, section "ECO 5: power recovery")

set fast_corner FF
set single_view_libraries [list $sram_master]

# the hold-buffer trace of the release, one table a corner
set hold_tables [setting HOLD_TABLES ""]
set hold_trace_margin 12.0

# what every path through a changed cell keeps, in ps over every mode and corner of the
# session, or what it had if that was less
set setup_margin 30.0
set hold_margin 12.0

# the slew limit of the kit, 320 ps, less a fifth: changes are judged against this, in ps
set judged_max_slew 256.0

# on the routed wires, a path with a change may fall this far under the margins before the
# change goes back, in ps, in at most this many rounds of routing
set route_allowance_setup 5.0
set route_allowance_hold 2.0
set route_rounds 3

# kinds of change in order, each with the setup room that a cell needs before it is tried
set recovery_rounds {delay 0 delay 0 delay 0 delay 0 size 0 size 0 delay 0 vt 0 vt 0}

# clock buffers that drive registers alone and may go one size down or one threshold slower,
# by name, and the slew that their registers' clock pins keep at SS, in ps
set clock_leaf_cells {}
set clock_slew_limit 50.0

# clock buffers above the leaves that may all take a slower threshold together, by name
set clock_trunk_cells {}

# cells never changed, by master and by name: the gates and port drivers of the earlier ECOs
# hold the reset paths to their own bounds
set kept_masters {ICG* TIE*}
set kept_names {eco1_* eco2_* eco3_*}

# ports whose buffer trees stay: the test controls, held constant in every mode here
set kept_trees {scan_en test_mode}

# the port paths may change, but each may lose only the slack that the top has on it in 1.4,
# worst over the partition's four copies, less these margins, in ps: the partition's budgets
# are not the top's paths, and a port path that its own budget passes can break one of the top
set port_slack_table [setting PORT_SLACKS ""]
set port_setup_margin 40.0
set port_hold_margin 14.0

proc level_kept_cells {} {
  return {}
}

# the kit's delay cells, barred from the flow with the other weak cells, are freed for buffers
# here: a hold buffer takes the slowest that fits in its sites, any other buffer the fastest
set eco_cells_freed {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set delay_cells_hold {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set delay_cells_other {HB1xp67}

# the buffers of slew and length repair drive the loads that needed them, and stay buffers
set delay_cells_barred {load_slew* max_length*}
