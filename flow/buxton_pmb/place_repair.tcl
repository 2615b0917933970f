# SETUP REPAIR AFTER PLACEMENT
# The flow repairs setup only at the floorplan, without wires, and after the
# tree. Repairing here with placement parasitics sizes the 256-bit operand
# and output selects, whose fan-out the placer has just spread out, before
# the tree is built. Detailed placement legalizes the result.
estimate_parasitics -placement
repair_timing_helper -setup
