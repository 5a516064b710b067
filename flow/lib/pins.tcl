# pins
# The design's floorplan has set each interface's edge and order, so the
# pins land in place before any cell is placed.
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical) \
    -min_distance 2 -min_distance_in_tracks
