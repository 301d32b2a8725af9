#!/bin/sh
# A copy of a SPEF file with every capacitance a hundred times its size, on
# which the flat timing must fail. Arguments: the file and the copy.
awk '/^\*C_UNIT/ && !done { $2 = $2 * 100; done = 1 } { print }' "$1" > "$2"
