#!/usr/bin/env bash
# The sign-off command at both levels, then the project's own checks
set -u
jobs=${1:-8}
# --release for the release run, after a --record run on the final databases
flags=${SIGNOFF_FLAGS:-}
mkdir -p build/signoff
passed=0
failed=0
failures=""

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED: $name"
  fi
}

for level in mce_slice tarberon_mce; do
  log=build/signoff/$level.log
  signoff run signoff/$level.toml -j "$jobs" $flags > "$log" 2>&1
  tail -n 60 "$log"
  grep -q '^SIGNOFF PASS' "$log"
  record "signoff $level" $?
done

checks="xprop scan-shift check-targets check-clock-tree flat-timing floorplan-check floorplan-check-top
  check-eco-wires check-swap-wires bump-sources-check slice-bench"
bad_checks="xprop-bad scan-shift-bad scan-shift-bad-top check-targets-bad check-clock-tree-bad flat-timing-bad
  floorplan-check-bad floorplan-check-top-bad check-eco-wires-bad check-swap-bad bump-sources-check-bad slice-bench-bad"
for target in $checks $bad_checks; do
  echo "== $target"
  make -s "$target" NUM_CORES="$jobs"
  record "$target" $?
done

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
