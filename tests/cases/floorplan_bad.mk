# Settings that break the partition's floorplan targets, for scripts/check_floorplan.tcl:
# signals up to TopMetal1, a 40 um keep-out that the placed rows violate, and
# a die that is not the one placed.
export DIE_AREA = 0 0 1610.40 1180.00
export CORE_AREA = 10.08 11.34 1599.36 1168.66
export BANK_HALO = 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
