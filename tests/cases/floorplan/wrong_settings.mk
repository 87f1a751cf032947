# ============================================================================
# wrong_settings.mk  Deliberately wrong floorplan settings for the check
# ============================================================================

# Signals allowed up to the chip's TopMetal2, and a notch 100 um narrower than
# the one built, so the notch pin row seems to lie beyond the notch
export MAX_ROUTING_LAYER = TopMetal2
export NOTCH_WIDTH       = 500
