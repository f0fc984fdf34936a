#!/bin/bash
# the loads of revision bit 2 in the placed DEF moved from its tie-low to its
# tie-high, checked against revision 0 and then against a change list that
# sets the bit
fault=spare_revision_hi
source "$(dirname "$0")/lib.bash"
need $placed_def

awk -v low='( u_metal_rev.bit2_lo L )' -v high='( u_metal_rev.bit2_hi H )' '
  /^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && (at = index($0, low)) { $0 = substr($0, 1, at - 1) high substr($0, at + length(low)); print; next }
  inside && (at = index($0, high)) { $0 = substr($0, 1, at - 1) low substr($0, at + length(high)) }
  { print }' $placed_def > $work/jtx_place.def
differs $placed_def $work/jtx_place.def

printf '# metal revision 4\nrevision 2 1\n' > $work/changes.txt
make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" check-spares SPARE_DEF=$work/jtx_place.def \
  SPARE_LOG=$work/spares_listed.log ECO_CHANGES=$work/changes.txt > $work/check_listed.log 2>&1 || true
if ! grep -Eq '^PASS revision: read 4 \(.*bit 2 hi .*\), expected 4$' $work/check_listed.log; then
  grep -E '^(FAIL|PASS revision)' $work/check_listed.log | sed 's/^/  /'
  echo "FAIL $fault: the layout did not read as revision 4 against a change list that sets bit 2"
  exit 1
fi

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" check-spares SPARE_DEF=$work/jtx_place.def \
  SPARE_LOG=$work/spares.log > $work/check.log 2>&1 && status=0 || status=$?
expect_failure $status '^FAIL revision: read 4 \(.*\), expected 0 \(bit 2 driven by its hi cell, expected lo\)'
