#!/bin/sh
# Deliberate test bug: every hold buffer of a DEF is drawn as sg13g2_buf_16, the largest, which takes their area
# past 2% of the standard cells. Usage: layout_hold_upsize.sh SOURCE.def TARGET.def (may be the same).
set -e
sed -E 's/^( *- hold[0-9]+ )sg13g2_buf_[0-9]+ /\1sg13g2_buf_16 /' "$1" > "$2.fault"
count=$(grep -c -E '^ *- hold[0-9]+ sg13g2_buf_16 ' "$2.fault" || true)
if [ "$count" -eq 0 ]; then
    rm -f "$2.fault"
    echo "layout_hold_upsize: no hold buffer found in $1" >&2
    exit 1
fi
mv "$2.fault" "$2"
echo "layout_hold_upsize: $count hold buffers drawn as sg13g2_buf_16 in $2"
