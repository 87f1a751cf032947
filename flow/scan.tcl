# ============================================================================
# scan.tcl  Scan flip-flops in place of plain ones
# ============================================================================

# Swap every flip-flop for its scan twin now, ahead of the power grid, since
# scan_replace stops on IHP once the grid is built. Chains are stitched after
# global placement.
scan_replace
