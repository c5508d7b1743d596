# Turns the bank's placed DEF into one that the placed-design check must fail:
# the luma tag macro is moved onto the chroma data macro, and the ground net
# loses its wires and connections.
s/\(u_luma_tag\.u_macro fakeram7_128x64 + FIXED ( \)[0-9]* [0-9]*/\185010 10000/
/^SPECIALNETS/,/^END SPECIALNETS/{
/^    - VSS/,/;$/d
}
