# settings of the speed grade's top that only its release 1.4 layout needs; the build sources them
# no longer, and they run at that release's commit

# rebuffer137's input is reached by an M1 stub between two V1 cuts over the cell's contact, which
# the kit's rule on contact and M1 widths (V0.M1.AUX.3) flags at the sign-off and the router's own
# check does not (layout 85); mirrored in its row, the pin is reached from the other side.
set route_mirror_cells {rebuffer137}
