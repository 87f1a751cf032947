# ============================================================================
# outline.mk  Outline size of the base revision
# ============================================================================

# Bounding box and south-west notch in um; the floorplan follows from these
export OUTLINE_WIDTH  ?= 3140
export OUTLINE_HEIGHT ?= 1900
export NOTCH_WIDTH    ?= 600
export NOTCH_HEIGHT   ?= 200

# Height in um of the strip between the notch and the south SRAM row. At 60
# um the south band held 240 um under row C, and group 6's matcher spread
# along it so far that its read address missed setup (run full15e).
export FIFO_STRIP ?= 140

# 10.08 um is on both the 0.48 um site pitch and the 0.42 um track pitch
export OUTLINE_CORE_MARGIN = 10.08

# SRAM halos in um: the pin edge holds the capture registers and pin escape
export MACRO_HALO_PIN  = 10
export MACRO_HALO_SIDE = 5

# Standard-cell area over the placeable L, in percent. The outline stands at
# the die-area limit, so the cells that the mends after RTL freeze added are
# taken by the band (specification, section 5).
export UTILIZATION_MIN = 45
export UTILIZATION_MAX = 62
