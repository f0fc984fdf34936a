#!/bin/bash
# The used spare flop's D in the revision-1 netlist is moved to a net that
# nothing drives, so that seen_start stays unknown after reset.
fault=rev1_seen_start_open
source "$(dirname "$0")/../lib.bash"
changes=${ECO_CHANGES:-eco/${JTX_GRADE:-jtx}_rev1.eco}
need $final_netlist $changes

flop=$(sed -n -E 's|^connect +(spare_[A-Za-z0-9_]+_dff[0-9]+)/CLK .*|\1|p' $changes)
[ -n "$flop" ] || { echo "FAIL $fault: $changes clocks no spare flop"; exit 1; }

awk -v flop="$flop" '!declared && /^ *wire / { print " wire seen_start_open;"; declared = 1 }
  $2 == flop && index($3, "(") == 1 { inside = 1 }
  inside && sub(/\.D\([^()]*\)/, ".D(seen_start_open)") { moved = 1 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (!moved) exit 1 }' $final_netlist > $work/jtx.v \
  || { echo "FAIL $fault: no D pin of $flop in $final_netlist"; exit 1; }
differs $final_netlist $work/jtx.v
echo "  $flop/D moved to the undriven net seen_start_open"

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" rev1-reset-check-netlist GRADE=${JTX_GRADE:-jtx} \
  REV1_RESET_NETLIST=$work/jtx.v REV1_RESET_BUILD=$work/reset > $work/check.log 2>&1 && status=0 || status=$?
need $work/reset/gates/reset.log
grep -m 2 '^seen_start' $work/reset/gates/reset.log | sed 's/^/  /'
expect_failure $status '^seen_start is x, not cleared' $work/reset/gates/reset.log
