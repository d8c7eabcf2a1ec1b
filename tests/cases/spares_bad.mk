# Spare settings that the islands of the placed layout do not meet: a reach
# of 100 um and a grid of 400 um. check_floorplan must fail on both.
export MACRO_PLACE_HALO = 20 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SPARE_PITCH_X = 400
export SPARE_PITCH_Y = 400
export SPARE_OFFSET_X = 200
export SPARE_OFFSET_Y = 0
export SPARE_REACH = 100
