# Settings that break the floorplan's rules: macro halos of 10 um and signal
# routing up to TopMetal2. check_floorplan must fail on them.
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SPARE_PITCH_X = 250
export SPARE_PITCH_Y = 250
export SPARE_OFFSET_X = 200
export SPARE_OFFSET_Y = 0
export SPARE_REACH = 250
