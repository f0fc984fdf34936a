#!/bin/bash
# Revision 1's RTL with seen_start left out of the core reset, so that it
# stays unknown after reset.
fault=rev1_seen_start_no_reset
source "$(dirname "$0")/../lib.bash"
source_copy=${REV1_SRC:-build/rev1/src}
need $source_copy/rtl/jtx_input.v

mkdir -p $work/src
cp -r $source_copy/rtl $source_copy/tb $source_copy/cells $work/src/
sed -i "s/seen_start <= 1'b0;/seen_start <= seen_start;/" $work/src/rtl/jtx_input.v
differs $source_copy/rtl/jtx_input.v $work/src/rtl/jtx_input.v
echo "  seen_start holds its value in reset"

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" rev1-reset-check GRADE=${JTX_GRADE:-jtx} \
  REV1_RESET_SRC=$work/src REV1_RESET_BUILD=$work/reset > $work/check.log 2>&1 && status=0 || status=$?
need $work/reset/rtl/reset.log
grep -m 1 '^seen_start' $work/reset/rtl/reset.log | sed 's/^/  /'
expect_failure $status '^seen_start is x, not cleared' $work/reset/rtl/reset.log
