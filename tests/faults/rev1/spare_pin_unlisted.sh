#!/bin/bash
# The used spare flop's D of the revision-1 layout is put back on its
# island's tie-low, so that the layout no longer matches its change list.
fault=rev1_spare_pin_unlisted
source "$(dirname "$0")/../lib.bash"
changes=${ECO_CHANGES:-eco/${JTX_GRADE:-jtx}_rev1.eco}
need $final_def $changes

flop=$(sed -n -E 's|^connect +(spare_[A-Za-z0-9_]+_dff[0-9]+)/CLK .*|\1|p' $changes)
net=$(sed -n -E "s|^connect +$flop/D +([^ ]+).*|\1|p" $changes)
[ -n "$flop" ] && [ -n "$net" ] || { echo "FAIL $fault: $changes connects no spare flop's D"; exit 1; }
tie=${flop%_dff*}_lo

move_pin $final_def $work/jtx.def "$flop D" "$net" "$tie" \
  || { echo "FAIL $fault: $flop/D not on $net, or no net $tie, in $final_def"; exit 1; }
differs $final_def $work/jtx.def
echo "  $flop/D moved from $net back to $tie"

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" check-spares GRADE=${JTX_GRADE:-jtx} SPARE_DEF=$work/jtx.def \
  ECO_CHANGES=$changes SPARE_REVISION=1 SPARE_LOG=$work/spares.log > $work/check.log 2>&1 && status=0 || status=$?
need $work/spares.log
expect_failure $status "^FAIL spare_used: .* 1 pins not as listed \($(literal "$flop/D on '$tie', listed '$net'")\)" $work/spares.log
