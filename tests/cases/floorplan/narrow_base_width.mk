# ============================================================================
# narrow_base_width.mk  Narrow outline check given the base's width
# ============================================================================

# The narrow database must fail the outline row when its width is taken
# for the base's
export NARROW_WIDTH = 3140
