# ============================================================================
# wide_space.drc                 TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================

# The kit's deck measures this rule as a separation between the layer and
# its own wide part, which finds nothing where two wide lines run side by
# side. Here the layer's own space is measured over runs of more than
# 50 um, and a marker counts where one of its two lines is wider than 5 um.
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
gaps = topmetal2.space(5.0.um, projection_limits(50.001.um, nil)).polygons
gaps.interacting(wide).output("TM2.bR", "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
