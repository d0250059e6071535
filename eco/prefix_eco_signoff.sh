#!/bin/bash
# Sign-off of the prefix-decision ECO

# Run the sign-off command, then every own check. A check waives a figure
# itself, only under its own row of tb/pending and up to the row's value, so
# every failing check counts here.
cd "$(dirname "$0")/.."
build=${BUILD:-build}
cores=${SIGNOFF_CORES:-12}
failed=()

echo "prefix_eco_signoff: signoff run signoff/iqa_prefix_eco.toml"
# shellcheck disable=SC2086
signoff run signoff/iqa_prefix_eco.toml -j "$cores" ${SIGNOFF_ARGS:-} --out "$build/signoff/iqa_prefix_eco" \
  | tee "$build/signoff_iqa_prefix_eco.log"
verdict=$(tail -n 1 "$build/signoff_iqa_prefix_eco.log")
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) failed+=("signoff") ;;
esac

# Own checks, each under the key prefix-eco-CHECK
for check in check-rtl-equiv check-scan check-layers check-clocks check-floorplan-final \
             check-loop-latency check-loop-latency-negative check-reset-x check-reset-x-negative \
             check-detection check-detection-negative check-detection-release \
             check-reset-stream check-reset-stream-release check-rec-drop check-rec-drop-release \
             check-num-cmul-3 check-num-cmul-3-release \
             check-views-lef check-views-gds check-views-timing; do
  key=prefix-eco-$check
  echo "prefix_eco_signoff: make $key"
  if make --no-print-directory "$key" > "$build/$key.log" 2>&1; then
    echo "  PASS $key"
    grep "listed miss:" "$build/$key.log" || true
  else
    echo "  FAIL $key (see $build/$key.log)"
    failed+=("$key")
  fi
done

echo "prefix_eco_signoff: sign-off verdict: $verdict"
if [ ${#failed[@]} -gt 0 ]; then
  echo "prefix_eco_signoff: FAIL: ${failed[*]}"
  exit 1
fi
echo "prefix_eco_signoff: every own check passed, with the listed misses above"
