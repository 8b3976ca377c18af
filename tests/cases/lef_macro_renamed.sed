# The two-lane abstract named as the four-lane macro
s/^\(MACRO\|END\) wsg_slice_lanes2$/\1 wsg_slice/
