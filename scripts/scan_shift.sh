#!/bin/bash
# Scan shift simulation: scripts/scan_shift.sh LEVEL NETLIST CHAINFILE [PIPE_NETLIST PIPE_CHAINFILE]
set -euo pipefail

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: $0 LEVEL NETLIST CHAINFILE [PIPE_NETLIST PIPE_CHAINFILE]"
level=$1
netlist=$2
chains=$3
case $level in
  qtm_pipe)
    [ $# -eq 3 ] || fail "qtm_pipe takes no partition netlist"
    first=0
    last=8
    defines=""
    ;;
  qtm_slice)
    # The partitions are simulated from their own stitched netlist, so chains 0 to 35 are
    # shifted too.
    [ $# -eq 5 ] || fail "qtm_slice needs the stitched qtm_pipe netlist and its chain list"
    first=36
    last=48
    defines="-DSLICE"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in "${@:2}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
repository=$(cd "$(dirname "$0")/.." && pwd)
work=$(dirname "$netlist")/scan_shift_$level
mkdir -p "$work"

# Chain lengths
# A chain list line holds index, clock, length and the flops. Pipe k's chains
# sit at 9k to 9k + 8 of the slice.
lengths() {
  awk -v first="$2" -v last="$3" -v copies="$4" '
    /^#/ || NF == 0 { next }
    NF != $3 + 3 { print "line of chain " $1 " lists " NF - 3 " flops, not " $3 > "/dev/stderr"; exit 1 }
    $1 < first || $1 > last || ($1 in size) { print "unexpected chain " $1 > "/dev/stderr"; exit 1 }
    { size[$1] = $3 }
    END {
      for (chain = first; chain <= last; chain++) {
        if (!(chain in size)) { print "no chain " chain > "/dev/stderr"; exit 1 }
      }
      for (copy = 0; copy < copies; copy++) {
        for (chain = first; chain <= last; chain++) {
          printf "@%x %x\n", copy * (last - first + 1) + chain, size[chain]
        }
      }
    }' "$1"
}
{
  if [ $level = qtm_slice ]; then
    lengths "$5" 0 8 4
  fi
  lengths "$chains" $first $last 1
} > "$work/lengths.hex" || fail "chain list not read"

# Cell models
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
shopt -s nullglob
for flavour in LVT SLVT RVT; do
  for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
    files=($library/asap7sc7p5t_${group%_*}_${flavour}_SS_nldm_${group#*_}.lib*)
    [ ${#files[@]} -gt 0 ] || fail "no Liberty for $group $flavour"
    liberty+=("${files[0]}")
  done
done
netlists=("$netlist")
if [ $level = qtm_slice ]; then
  netlists+=("$4")
fi
macros=("$repository/macros/fakeregfile_128x64.sv" "$repository/macros/fakeram7_128x64.sv")
python3 "$repository/scripts/cell_models.py" "$work/cells.v" --netlist "${netlists[@]}" \
  --defined "${macros[@]}" --liberty "${liberty[@]}" || fail "cell models not written"

# Simulation
timeout 1200 iverilog -g2012 $defines -s qtm_scan_tb -o "$work/shift.vvp" "$work/cells.v" "${netlists[@]}" \
  "${macros[@]}" "$repository/tb/qtm_scan_tb.sv" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "netlist does not compile"; }
timeout 1200 vvp -n "$work/shift.vvp" +lengths="$work/lengths.hex" +seed=${SEED:-1} > "$work/shift.log" 2>&1 || true
grep -E '^(PASS|FAIL)  chain|^scan_shift' "$work/shift.log" || true
grep -q '^scan_shift: PASS$' "$work/shift.log" || fail "see $work/shift.log"
