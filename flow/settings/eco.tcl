# odc ECO revision settings, beyond the repair margins in route.tcl

# Setup slack that the specification reserves in R for the epoch compare, in ps. The ECO
# stage times the paths from the macro outputs into the ways' flag registers this much
# tighter than the clock, in its own session only.
set eco_r_reserve 60

# Passes that move the copied gates to the optimal regions of their nets
set eco_straighten_passes 12
