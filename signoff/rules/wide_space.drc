# The kit's recommended rule TM2.bR as its rule table states it: TopMetal2 lines at least one of
# which is wider than 5.0 um, over a parallel run of more than 50.0 um, stand at least 5.0 um
# apart; not checked inside IND (inductor) regions.
#
# The kit's deck measures this rule as a separation between TopMetal2 and its own wide part, with
# shielding on. There a pair of facing wide lines is hidden by their own coincident edges: on
# release 1.4's layouts its TopMetal2 table reports no marker, in deep mode and in flat mode, where
# the core ring's two TopMetal2 sides stood 4.0 um apart along the whole core. This deck takes
# every space or notch of TopMetal2 under 5.0 um over a run of more than 50.0 um, and keeps the
# ones beside a part wider than 5.0 um.
#
# Run by the sign-off's own decks ([decks] own in the level's configuration), which give $input,
# $top_cell and $report.

source($input, $top_cell)
deep
report("TopMetal2 space beside wide lines", $report)

metal = input(134, 0).not(input(27, 0))
wide = metal.sized(-2.5.um).sized(2.5.um)
pairs = metal.space(5.0.um, projection_limits(50.001.um, nil))
pairs.polygons(0.005.um).interacting(wide).output("TM2.bR",
  "TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um, under 5.0 um")
