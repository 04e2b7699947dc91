#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist in Verilator.
# Usage: scan_shift.sh LEVEL OUTPUT_FOLDER NETLIST... (the top needs the slice
# netlist too). Exits 0 on PASS, 1 when a chain fails, 2 when the run breaks.
# SCAN_CLOCK_BRANCHES names the clock tree cells that head a branch, for the
# lockup latch check.
set -u
level=$1
out=$2
shift 2
netlists=("$@")
threads=${NUM_CORES:-4}
seed=${SEED:-1}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "scan shift FAIL ($level): $*"
  exit 2
}

case $level in
  mce_slice | tarberon_mce) ;;
  *) fail "unknown level" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$out"
mkdir -p "$out"

# cell models
"$root/scripts/scan_models.sh" "$out" "${netlists[@]}" || fail "no cell models"
models=("$out/cells.v" "$out/clock_gates.v" "$root"/tb/models/*.sv)

# chains traced in the netlist
branch_options=()
set -f
for pattern in ${SCAN_CLOCK_BRANCHES:-}; do
  branch_options+=(--clock-branch "$pattern")
done
set +f
python3 "$root/scripts/scan_chains.py" --top "$level" --models "${models[@]}" \
  --plusargs "$out/chains.plusargs" --list "$out/chains.txt" "${branch_options[@]}" \
  "${netlists[@]}" | tee "$out/chains.log"
trace=${PIPESTATUS[0]}
[ "$trace" -eq 2 ] && exit 2
[ "$trace" -eq 0 ] || { echo "scan shift FAIL ($level): the chains in the netlist are broken"; exit 1; }

# bench
# Verilator's own hierarchical build runs the same slice verilation twice at
# once and breaks its files, so the top is verilated first and compiled after.
start=$(date +%s)
options=(--x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  --top-module scan_shift_tb -Mdir "$out/obj" -j "$threads")
sources=("${models[@]}" "${netlists[@]}" "$root/tb/scan_shift_tb.sv")
if [ "$level" = tarberon_mce ]; then
  verilator --cc --exe --main --timing --hierarchical -DTOP_LEVEL "${options[@]}" \
      "$root/tb/scan_shift_top.vlt" "${sources[@]}" > "$out/build.log" 2>&1 \
    && make -C "$out/obj" -f Vscan_shift_tb_hier.mk -j "$threads" hier_build >> "$out/build.log" 2>&1
else
  verilator --binary --build-jobs "$threads" "${options[@]}" "${sources[@]}" > "$out/build.log" 2>&1
fi
[ $? -eq 0 ] && [ -x "$out/obj/Vscan_shift_tb" ] || { tail -20 "$out/build.log"; fail "the bench does not build"; }
built=$(date +%s)
echo "bench built in $((built - start)) s"

# shift
timeout 3600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" +seed="$seed" \
  $(cat "$out/chains.plusargs") > "$out/shift.log" 2>&1
status=$?
grep -v '^- ' "$out/shift.log"
echo "shift ran in $(($(date +%s) - built)) s"
if [ $status -eq 0 ] && [ "$(grep -c '^SCAN PASS$' "$out/shift.log")" -eq 1 ] && ! grep -q 'SCAN FAIL' "$out/shift.log"; then
  echo "scan shift PASS ($level)"
  exit 0
fi
if [ $status -eq 0 ] && grep -q '^SCAN FAIL' "$out/shift.log"; then
  echo "scan shift FAIL ($level)"
  exit 1
fi
fail "the simulation ended without a verdict (status $status)"
