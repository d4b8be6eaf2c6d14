#!/bin/bash
# The ECO'd top's table generator (scripts/eco_frozen.tcl) on two builds of
# release 1.1's top whose sweeps removed different placement buffers, and on a
# cut report: scripts/check_eco_table.sh OUT_DIR
# Each base's table must equal the one committed beside its report, and the
# cut report must be refused.
set -euo pipefail

fail() {
  echo "check_eco_table: FAIL, $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: $0 OUT_DIR"
out=$1
cases=tests/cases/eco_table
mkdir -p "$out"

for base in r18 r19; do
  tclsh scripts/eco_frozen.tcl "$cases/base_$base.rpt" "$out/base_$base.toml" \
    || fail "the generator refused $cases/base_$base.rpt"
  # The first line names the report's path, which the comparison leaves out.
  diff <(tail -n +2 "$cases/base_$base.toml") <(tail -n +2 "$out/base_$base.toml") \
    || fail "the table of base $base differs from $cases/base_$base.toml"
done

# Both bases removed different cells, so each base's table must differ from the other's.
! diff -q <(tail -n +2 "$out/base_r18.toml") <(tail -n +2 "$out/base_r19.toml") > /dev/null \
  || fail "the two bases gave the same table"

# A report cut before its last removed cell lists fewer names than its count line.
grep -v "^  removed $(grep -m1 '^  removed ' "$cases/base_r19.rpt" | cut -c11-)\$" "$cases/base_r19.rpt" > "$out/cut.rpt"
rm -f "$out/cut.toml"
if tclsh scripts/eco_frozen.tcl "$out/cut.rpt" "$out/cut.toml" > "$out/cut.log" 2>&1; then
  fail "the generator took a report with one removed cell missing"
fi
[ ! -e "$out/cut.toml" ] || fail "the generator wrote a table from a cut report"
grep -q "which its count line does not give" "$out/cut.log" || fail "the cut report was refused for another reason: $(cat "$out/cut.log")"

echo "check_eco_table: PASS, the tables of bases r18 and r19, and the cut report refused"
