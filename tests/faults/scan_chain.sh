#!/bin/bash
# One scan input of chain 5 in the routed netlist is reconnected, so that a
# flop drops out of the chain. The scan shift runs through make, with the
# makefile that JTX_MAKEFILE names (the root Makefile by default).
fault=scan_chain
source "$(dirname "$0")/lib.bash"
need $final_def $final_netlist

NETLIST=$final_netlist BAD_NETLIST=$work/jtx.v CHAIN=5 POSITION=100 PLATFORM_DIR=$platform \
  openroad -no_init -no_splash -exit tests/faults/scan_chain.tcl > $work/build.log 2>&1 \
  || { tail -5 $work/build.log; echo "FAIL $fault: the bad netlist was not built"; exit 1; }
read -r _ length flop net < <(grep '^CHAIN' $work/build.log)
echo "  chain 5 of $length flops: $flop takes its scan input from $net"

make --no-print-directory -f "${JTX_MAKEFILE:-Makefile}" scan-shift SCAN_NETLIST=$work/jtx.v SCAN_DIR=$work/scan \
  > $work/check.log 2>&1 && status=0 || status=$?
need $work/scan/scan_shift.log
expect_failure $status "^FAIL chain 5: $((length - 1)) flops (direct|inverted), layout $length flops" $work/scan/scan_shift.log
