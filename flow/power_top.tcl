# ECO 5: power recovery settings of the top (specification, section "ECO 5: power recovery")

set single_view_libraries [list $regfile_master]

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
set recovery_rounds {clock_size 0 clock_size 0 clock_size 0 clock_vt 0 delay 0 delay 0 delay 0 size 0 size 0 size 0 delay 0 vt 0 vt 0 vt 0}

# clock buffers that drive registers alone and may go one size down or one threshold slower,
# by name, and the slew that their registers' clock pins keep at SS, in ps
set clock_leaf_cells {clkbuf_leaf_*}
set clock_slew_limit 50.0

# clock buffers above the leaves that may all take a slower threshold together, by name: none,
# since the trunk of the top in one batch cost 25 ps of setup and 15 ps of hold (its round is
# left out of the list above)
set clock_trunk_cells {}

# cells never changed, by master and by name: the gates and port drivers of the earlier ECOs
# hold the reset paths to their own bounds
set kept_masters {ICG* TIE*}
set kept_names {eco1_* eco2_* eco3_*}

# ports whose buffer trees stay: the test controls, held constant in every mode here
set kept_trees {scan_en test_mode}

# every path of the top is timed in its constraints, and no level above times its ports
set port_slack_table ""

proc level_kept_cells {} {
  return {}
}

# the kit's delay cells, freed at the top for hold repair since release 1.0, also serve other
# buffers here: a hold buffer takes the slowest that fits in its sites, any other buffer the
# fastest
set eco_cells_freed $hold_delay_cells
set delay_cells_hold {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set delay_cells_other {HB1xp67}

# the buffers of slew and length repair drive the loads that needed them, and stay buffers
set delay_cells_barred {load_slew* max_length*}
