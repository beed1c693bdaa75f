# ============================================================================
# handoff_views.tcl : hand-off LEF and one corner's Liberty of a level
# ============================================================================

# The top's constraints give every input a driving cell, and the model would
# count it into every arc, the clock ports' included. The partitions'
# constraints leave it out for their views, so here the command is made a
# no-op while abstract.tcl reads the constraints.
proc set_driving_cell {args} {}

source flow/abstract.tcl
