#!/bin/sh
# ============================================================================
# l_polygon.sh  L outline vertices, inset by a margin
# ============================================================================
awk -v w="$1" -v h="$2" -v nw="$3" -v nh="$4" -v m="$5" 'BEGIN {
  printf "%g %g %g %g %g %g %g %g %g %g %g %g\n",
    nw + m, nh + m, nw + m, m, w - m, m, w - m, h - m, m, h - m, m, nh + m
}'
