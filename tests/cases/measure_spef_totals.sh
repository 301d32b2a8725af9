#!/bin/sh
# A copy of a SPEF file whose nets' stated totals are twice the capacitance
# that their *CAP sections hold, on which the flat timing's sample check must
# fail. Arguments: the file and the copy.
awk '/^\*D_NET / { $3 = $3 * 2 } { print }' "$1" > "$2"
