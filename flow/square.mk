# The square derivative: the main line's settings, with its own outline,
# slot and macro band.
SQUARE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(SQUARE_DIR)config.mk

# A 1.89 um margin is 35 sites across and 7 rows up, so the die is square.
export DIE_SLOT_UM = 174.420 174.420
export CORE_ASPECT = 1
export CORE_MARGIN_UM = 1.89

# macro band along the north edge, flush east, with the first column's pins
# facing the strip that it leaves at the west edge
export MACRO_BAND_ALIGN = east

# The north ports stand over the channels, so the M8 pairs keep clear of the
# channels' north ends as well as of the band's foot.
export MESH_GAP_EDGES = south north

