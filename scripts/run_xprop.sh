#!/usr/bin/env bash
# Four-state reset run of tarberon_mce in Icarus Verilog.
# Usage: run_xprop.sh [source tree] [output folder]. Exits 0 on PASS, 1 when
# the bench finds an unknown control output, 2 when the run itself breaks.
set -u
source_tree=${1:-.}
out=${2:-build/xprop}
mkdir -p "$out"
log="$out/xprop.log"

rtl=("$source_tree/rtl/mce_pkg.sv")
for file in "$source_tree"/rtl/*.sv; do
  [ "$file" = "$source_tree/rtl/mce_pkg.sv" ] || rtl+=("$file")
done

# Icarus parses the RTL's concurrent assertions but cannot run them.
# Its notes on constant selects in always_comb only widen the sensitivity.
if ! iverilog -g2012 -gno-assertions -o "$out/xprop.vvp" -s reset_xprop_tb \
    "${rtl[@]}" "$source_tree"/tb/models/*.sv "$source_tree/tb/reset_xprop_tb.sv" \
    > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log"
  echo "xprop FAIL: the bench does not compile"
  exit 2
fi

start=$(date +%s)
timeout 300 vvp -n "$out/xprop.vvp" > "$log" 2>&1
status=$?
cat "$log"
echo "run time $(( $(date +%s) - start )) s"

if [ $status -eq 0 ] && grep -q "^xprop PASS" "$log"; then
  exit 0
fi
if grep -q "^xprop FAIL" "$log"; then
  exit 1
fi
echo "xprop FAIL: the simulation ended without a verdict (status $status)"
exit 2
