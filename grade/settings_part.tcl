# The partition of the 1.12 GHz grade (specification, section "1.12 GHz grade"): the settings
# that differ from release 1.5's, sourced after flow/settings_part.tcl.

# the core of release 1.5, so that the outline and the pins drop in where 1.5 stands
set core_size {101.088 82.080}
