# ECO 3 on the 1.2 GHz grade: the grade's settings, with the scan chains'
# tails taken as the northernmost flop of each strip. With the grade's own
# order the tail of chain 15 stood beside the accumulator SRAM, 59 um from
# the north edge, outside the northern third that the scan pins need.
include $(DESIGN_ROOT)/flow/config_1200.mk

export SCAN_TAIL_NORTHMOST = 1
