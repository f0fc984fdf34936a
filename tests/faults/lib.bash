# sourced by the fault scripts, which set fault first

set -eo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
flow_build=${FLOW_BUILD:-build/flow/sites${SITES:-4}}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

# the layout's views, which the make variables of the same names can replace
final_def=${FINAL_DEF:-$flow_build/final/jtx.def}
final_spef=${FINAL_SPEF:-$flow_build/orfs/results/asap7/jtx/base/6_final.spef}
final_netlist=${SCAN_NETLIST:-$flow_build/final/jtx.v}
placed_def=${PLACED_DEF:-$flow_build/jtx_place.def}
work=build/checks/${JTX_GRADE:-jtx}/faults/$fault
rm -rf "$work"
mkdir -p "$work"

# an input that is missing fails the fault script too
need() {
  for file in "$@"; do
    [ -s "$file" ] || { echo "FAIL $fault: $file is missing"; exit 1; }
  done
}

# the routed check on a bad input: $1 DEF, $2 checks, then NAME=VALUE settings
run_check() {
  local def=$1 checks=$2
  shift 2
  env DEF_FILE="$def" CHECKS="$checks" PLATFORM_DIR="$platform" SDC_FILE=constraints/jtx.sdc \
    SPEF_FILE="$final_spef" "$@" \
    openroad -no_init -no_splash -threads ${THREADS:-3} -exit scripts/check_routed.tcl > "$work/check.log" 2>&1
}

# the bad input must differ from the good one
differs() {
  if cmp -s "$1" "$2"; then
    echo "FAIL $fault: $2 is unchanged"
    exit 1
  fi
}

# Passes only when the check exited non-zero and printed a line matching
# the pattern (an extended regular expression) in $work/check.log or the
# file given as the third argument.
expect_failure() {
  local status=$1 pattern=$2 log=${3:-$work/check.log}
  grep -E '^(FAIL|SCAN SHIFT)' "$log" | cut -c1-400 | sed 's/^/  /' || true
  if [ "$status" -eq 0 ]; then
    echo "FAIL $fault: the check passed on the bad input"
    exit 1
  fi
  if ! grep -Eq -- "$pattern" "$log"; then
    echo "FAIL $fault: the check failed without a line matching '$pattern'"
    exit 1
  fi
  echo "PASS $fault: the check failed as expected"
}

# a name as an extended regular expression that matches it alone
literal() {
  printf '%s' "$1" | sed -E 's/[][\\.^$*+?(){}|]/\\&/g'
}

# A copy of a DEF with one instance pin moved between nets: $1 DEF, $2 copy,
# $3 "INSTANCE PIN", $4 the net it leaves (empty: whichever holds it), $5 the
# net it joins. Fails where the pin or a net is not found.
move_pin() {
  awk -v pin="( $3 ) " -v from="$4" -v to="$5" '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
    inside && !taken && (from == "" || ($1 == "-" && $2 == from)) && (at = index($0, pin)) {
      $0 = substr($0, 1, at - 1) substr($0, at + length(pin)); taken = 1 }
    inside && !added && $1 == "-" && $2 == to && (at = index($0, " ) ")) {
      $0 = substr($0, 1, at + 2) pin substr($0, at + 3); added = 1 }
    { print }
    END { if (!taken || !added) exit 1 }' "$1" > "$2"
}
