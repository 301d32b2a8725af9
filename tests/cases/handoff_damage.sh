#!/bin/sh
# A level's hand-off views with faults for the read-back, and without the fast
# Liberty. The views that stay sound are linked. Arguments: the views and the
# folder of the copy.
set -e
level=$(basename "$1")
mkdir -p "$2"
for file in "$1/$level.gds" "$1/$level.v" "$1/${level}_typical.lib" \
    "$1/${level}_slow_early.lib" "$1/${level}_fast_early.lib" \
    "$1/${level}_TT.spef" "$1/${level}_FF.spef" "$1/${level}_mbist.sdc"; do
  ln -sf "$(realpath "$file")" "$2/"
done

awk '/^ *PIN in_credit$/ { skip = 1 } !skip { print } /^ *END in_credit$/ { skip = 0 }' "$1/$level.lef" > "$2/$level.lef"
lines=$(wc -l < "$1/${level}_slow.lib")
head -n $((lines / 2)) "$1/${level}_slow.lib" > "$2/${level}_slow.lib"
awk '!done && /timing_type : rising_edge;/ { edge = 1 }
  edge && /cell_rise\(/ { table = 1 }
  table && /values\("/ { sub(/values\("[-0-9.]+/, "values(\"9999.00000"); done = 1; edge = 0; table = 0 }
  { print }' "$1/${level}_typical_early.lib" > "$2/${level}_typical_early.lib"
awk '/^\*D_NET/ { nets++ } nets != 10 { print } nets == 10 && /^\*END/ { nets++ }' "$1/${level}_SS.spef" > "$2/${level}_SS.spef"
cp "$1/${level}_func.sdc" "$1/${level}_shift.sdc" "$2/"
echo 'set_input_delay 100 -clock clk [get_ports no_such_port]' >> "$2/${level}_func.sdc"
echo 'source /opt/signoff/sdc.tcl' >> "$2/${level}_shift.sdc"
