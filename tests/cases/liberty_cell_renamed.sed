# The two-lane timing model's cell named as the four-lane macro
s/^\(  cell ("\)wsg_slice_lanes2\(")\)/\1wsg_slice\2/
