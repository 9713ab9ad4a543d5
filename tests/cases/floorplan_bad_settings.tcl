# partition settings that break the floorplan targets, for the check's own fault test
source flow/settings_part.tcl

set signal_layers M2-M7
set sram_pin_channel 8.64
set pin_layer M4
