# Pin placement

source flow/common.tcl
load_stage macros

source flow/pin_regions.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage pins
