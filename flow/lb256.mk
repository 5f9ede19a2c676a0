# The line-buffer derivative: the main line's settings, with one 256x256
# macro a line buffer, its own slot and its own macro columns.
LB256_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LB256_DIR)config.mk

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fakeram.*
export MACRO_COUNT = 8
export LINE_BUFFER_MACRO = fakeram7_256x256

# The die that the outline script derives from the derivative's own
# synthesized cells (4,457.8 um2, 448 rows), held as its slot.
export DIE_SLOT_UM = 245.916 124.740

# Five columns from west to east, each as ORIENT:WRAPPERS, and the channel
# after each column but the last (0 for back to back). A channel is as wide
# as the nets of the pin edges that face it need at the density of the
# released parts' table channel (556 nets in 14 um), and never under 14 um.
# Three arrangements were compared at global routing: in a the second line
# buffer faces the first table stack across 20.2 um (801 nets), in b it faces
# the first line buffer's back across 14 um and the last table stack faces
# the east zone, and in c it stands at the east end facing the east zone.
# b is the part's, since it routes without overflow, with the fewest full
# gcells and the most setup slack of the three.
LB256_ARRANGEMENT ?= b
MACRO_COLUMNS_a = R0:u_sram_lb0 MY:u_sram_lb1 \
  R0:u_sram_rt0_even,u_sram_rt0_odd MY:u_sram_rt1_even,u_sram_rt1_odd R0:u_sram_rt2_even,u_sram_rt2_odd
MACRO_CHANNELS_UM_a = 0 20.2 0 14
MACRO_COLUMNS_b = R0:u_sram_lb0 R0:u_sram_lb1 \
  MY:u_sram_rt0_even,u_sram_rt0_odd R0:u_sram_rt1_even,u_sram_rt1_odd MY:u_sram_rt2_even,u_sram_rt2_odd
MACRO_CHANNELS_UM_b = 14 0 14 0
MACRO_COLUMNS_c = R0:u_sram_lb0 MY:u_sram_rt0_even,u_sram_rt0_odd \
  R0:u_sram_rt1_even,u_sram_rt1_odd MY:u_sram_rt2_even,u_sram_rt2_odd MY:u_sram_lb1
MACRO_CHANNELS_UM_c = 0 14 0 14
export MACRO_COLUMNS = $(MACRO_COLUMNS_$(LB256_ARRANGEMENT))
export MACRO_CHANNELS_UM = $(MACRO_CHANNELS_UM_$(LB256_ARRANGEMENT))
