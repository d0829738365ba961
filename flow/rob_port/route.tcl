# global route
# every signal layer gives up a quarter of its tracks, as in the platform's own setting, for
# the supply straps on M5 and the pin access under them
set_global_routing_layer_adjustment M2-M5 0.25

# repair margins
# hold keeps the 5 ps of the clock stage, for the flat timing of the top
set setup_margin 0
set hold_margin 5
