# FANOUT BOUND OF THE DESIGN REPAIR
# Every design repair of the flow (placement's, the tree stage's after the chains are restitched, and global
# route's) splits a net into a buffer tree of at most REPAIR_MAX_FANOUT loads a net. Without a bound the repair
# judged a net by its estimated slew alone, and on the twelfth route it left two scan-enable nets of 85 and 95
# loads whose routed wires took the loads' slew to 356.5 ps at SS against the kit's 320 ps, and
# global route's slew repair, which judges estimated wires with a 5% margin, left them as they
# were. The slew that a net's wire adds grows with both its span and its load; a net of fewer loads spans less.
# The bound is the flow's alone: the constraints of sign-off and of the views carry none.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
