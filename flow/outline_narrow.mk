# ============================================================================
# outline_narrow.mk  Outline size of the narrow revision
# ============================================================================

# The narrow revision gives up 4% of the base width along the east edge
# (125.6 um). Height, notch and margins are the base's.
export NARROW_WIDTH       = 3014.4
export OUTLINE_BASE_WIDTH = 3140
