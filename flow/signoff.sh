#!/bin/bash
# Full sign-off run and the project's own checks

# Run every check, then judge. A check waives a figure itself, only under a
# row of tb/pending with the figure's key and up to the row's value, so every
# failing check counts here.
cd "$(dirname "$0")/.."
build=${BUILD:-build}
cores=${SIGNOFF_CORES:-12}
failed=()

# Run the sign-off command on every group, mode and corner
echo "signoff.sh: signoff run signoff/iqa.toml"
# SIGNOFF_ARGS adds options, such as --record to renew runs/signoff.csv
# shellcheck disable=SC2086
signoff run signoff/iqa.toml -j "$cores" ${SIGNOFF_ARGS:-} --out "$build/signoff/iqa" | tee "$build/signoff_iqa.log"
verdict=$(tail -n 1 "$build/signoff_iqa.log")
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) failed+=("signoff") ;;
esac

# Run the own checks one by one
for check in check-rtl-equiv check-rtl-equiv-negative check-scan check-layers check-clocks check-clocks-negative check-floorplan-final check-loop-latency check-loop-latency-negative \
             check-reset-x check-reset-x-negative check-detection check-detection-negative \
             check-views-lef check-views-lef-negative check-views-gds check-views-timing check-views-timing-negative; do
  echo "signoff.sh: make $check"
  if make --no-print-directory "$check" > "$build/$check.log" 2>&1; then
    echo "  PASS $check"
    grep "listed miss:" "$build/$check.log" || true
  else
    echo "  FAIL $check (see $build/$check.log)"
    failed+=("$check")
  fi
done

# Summarize
echo "signoff.sh: sign-off verdict: $verdict"
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff.sh: FAIL: ${failed[*]}"
  exit 1
fi
echo "signoff.sh: every own check passed, with the listed misses above"
