# SETUP REPAIR AT PLACEMENT
# The tall part's longest wires, the release range to the tag banks of both outer tiers and the core reset's
# gate tree to the east edge, leave the placed design up to 90 ps short at SS. They are repaired here, ahead
# of the tree, so that the placement is within 5% of the period before routing starts; the repair after the
# tree then starts close to the end.
estimate_parasitics -placement
repair_timing -setup -verbose
report_worst_slack -max
