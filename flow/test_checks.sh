#!/usr/bin/env bash
# Bad inputs for the flow checks
#
# Each case damages a copy of a good database or constraint file and expects
# flow/check_gpl.py or flow/check_floorplan.py to fail with the named check.
# Usage: flow/test_checks.sh WORK PLATFORM (the folders given to make).
set -u

work=${1:?work folder}
platform=${2:?platform folder}
root=$(cd "$(dirname "$0")/.." && pwd)
results=$work/results/asap7/iqa/base
cases=$work/check_cases
mkdir -p "$cases"
passed=0
failed=0

# Expect a command to fail and to print a line that matches the pattern
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "test-checks: $name"
  if "$@" >"$cases/$name.log" 2>&1; then
    echo "  FAIL: the check passed on a bad input (see $cases/$name.log)"
    failed=$((failed + 1))
  elif grep -Eq "$pattern" "$cases/$name.log"; then
    echo "  ok: $(grep -Em1 "$pattern" "$cases/$name.log")"
    passed=$((passed + 1))
  else
    echo "  FAIL: no line matches '$pattern' (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}

# Damage a copy of a database with a few odb commands
damage() {
  local source=$1 target=$2 commands=$3
  cat >"$cases/damage.tcl" <<EOF
read_db $source
set block [ord::get_db_block]
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock] && [regexp \$pattern [string map {\\\\ {}} [\$inst getName]]]} { return \$inst }
  }
  error "no macro matches \$pattern"
}
$commands
write_db $target
EOF
  openroad -no_init -no_splash -exit "$cases/damage.tcl" >"$cases/damage.log" 2>&1 || {
    echo "test-checks: could not build $target (see $cases/damage.log)"
    exit 1
  }
}

gpl=$results/3_3_place_gp.odb
placed=$results/3_place.odb
for file in "$gpl" "$placed" "$work/floorplan/floorplan.json"; do
  [ -f "$file" ] || { echo "test-checks: $file is missing, run make place first"; exit 1; }
done

# Constraint files with one fault each
sed 's/^iqa_port_budget clk_core .*/# record budget removed/' "$root/constraints/iqa_common.sdc" >"$cases/common_no_record.sdc"
sed 's/set iqa_pattern(crossing_owner) .*/set iqa_pattern(crossing_owner) {^u_nothing[.\/]}/' "$root/constraints/iqa_common.sdc" >"$cases/common_no_owner.sdc"
printf 'set iqa_mode func\nsource %s\n' "$cases/common_no_record.sdc" >"$cases/unconstrained.sdc"
printf 'set iqa_mode func\nsource %s\n' "$cases/common_no_owner.sdc" >"$cases/unbounded.sdc"
printf 'source %s\nset_false_path -to [get_ports m_rec_tdata_typo]\n' "$root/constraints/iqa_func.sdc" >"$cases/unmatched.sdc"

check_gpl() {
  python3 "$root/flow/check_gpl.py" --platform "$platform" --root "$root" --log "$cases/check_gpl" "$@"
}

expect_failure unconstrained_endpoint "FAIL .* constrained:" check_gpl --db "$gpl" --sdc "$cases/unconstrained.sdc"
expect_failure unmatched_constraint "FAIL .* sdc_matches:" check_gpl --db "$gpl" --sdc "$cases/unmatched.sdc"
expect_failure unbounded_crossing "FAIL .* crossings_bounded:" check_gpl --db "$gpl" --sdc "$cases/unbounded.sdc"

damage "$gpl" "$cases/macro_in_notch.odb" '
set inst [macro {^u_fft[./]u_wmem[./]u_bank_3[./]u_mem$}]
$inst setPlacementStatus PLACED
set notch [lindex [$block getBlockages] 0]
$inst setLocation [[$notch getBBox] xMin] [[$notch getBBox] yMin]
$inst setPlacementStatus FIRM'
expect_failure illegal_macro "FAIL .* macros_legal:" check_gpl --db "$cases/macro_in_notch.odb" --sdc "$root/constraints/iqa_func.sdc"

damage "$gpl" "$cases/open_supply.odb" '
[[macro {^u_acc[./]u_bank_0[./]u_mem$}] findITerm VDD] disconnect'
expect_failure unconnected_supply "FAIL .* supply_pins:" check_gpl --db "$cases/open_supply.odb" --sdc "$root/constraints/iqa_func.sdc"

damage "$placed" "$cases/rotated_macro.odb" '
set inst [macro {^u_dline_0[./]u_bank_1[./]u_mem$}]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM'
expect_failure rotated_macro "FAIL macro_(placement|orientation)" \
  openroad -no_init -no_splash -exit -python "$root/flow/check_floorplan.py" "$cases/rotated_macro.odb" \
  "$work/floorplan/floorplan.json" "$root/flow/config.mk"

# Expect a command to pass, to show that a check accepts the undamaged input
expect_success() {
  local name=$1
  shift
  echo "test-checks: $name"
  if "$@" >"$cases/$name.log" 2>&1; then
    echo "  ok: passed on the undamaged input"
    passed=$((passed + 1))
  else
    echo "  FAIL: the check rejected a good input (see $cases/$name.log)"
    failed=$((failed + 1))
  fi
}

# Scan chains: a report with a wrong length, and a flop whose SE is tied low
chains=$work/reports/asap7/iqa/base/scan_chains.txt
[ -f "$chains" ] || { echo "test-checks: $chains is missing, run make place first"; exit 1; }
IQA_DB=$placed IQA_NETLIST=$cases/block.v openroad -no_init -no_splash -exit "$root/flow/scan_sim/write_netlist.tcl" \
  >"$cases/write_netlist.log" 2>&1 || { echo "test-checks: could not write $cases/block.v"; exit 1; }

check_scan() {
  python3 "$root/flow/check_scan.py" --platform "$platform" --work "$cases/check_scan" "$@"
}

awk '$1 == 3 { $3 = $3 + 1 } { print }' "$chains" >"$cases/chains_wrong_length.txt"
expect_failure scan_report_length "report length [0-9]+, netlist" \
  check_scan --netlist "$cases/block.v" --chains "$cases/chains_wrong_length.txt"

python3 - "$cases/block.v" "$cases/block_se_low.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"^ SDFH\w+ ", text, re.M)
enable = re.compile(r"\.SE\([^)]*\)").search(text, flop.end())
print(f"  tying SE low in {text[flop.start():text.index('(', flop.end())].split()[1]}")
open(sys.argv[2], "w").write(text[:enable.start()] + ".SE(1'b0)" + text[enable.end():])
PYTHON
expect_failure scan_enable_low "bits differ" check_scan --netlist "$cases/block_se_low.v" --chains "$chains"

# Metal stack: one M8 shape in each of the GDS, DEF and LEF
layers_python=${PYTHON_EXE:-python3}
gds=$results/6_final.gds
def=$results/6_final.def
lef=$work/views/iqa.lef
if [ ! -f "$gds" ]; then
  gds=$platform/gds/asap7sc7p5t_28_R_220121a.gds
fi
if [ ! -f "$def" ] || [ ! -f "$lef" ]; then
  def=$cases/placed.def
  lef=$cases/placed.lef
  printf 'read_db %s\nwrite_def %s\nwrite_abstract_lef %s\n' "$placed" "$def" "$lef" >"$cases/views.tcl"
  openroad -no_init -no_splash -exit "$cases/views.tcl" >"$cases/views.log" 2>&1 || {
    echo "test-checks: could not write $def and $lef (see $cases/views.log)"
    exit 1
  }
fi

check_layers() {
  "$layers_python" "$root/flow/check_layers.py" "$@"
}

expect_success layers_good check_layers --gds "$gds" --def "$def" --lef "$lef"

"$layers_python" - "$gds" "$cases/m8.gds" <<'PYTHON'
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 100, 100))
layout.write(sys.argv[2])
PYTHON
expect_failure layers_gds_m8 "GDS FAIL: above M7: M8" check_layers --gds "$cases/m8.gds"

sed '0,/+ LAYER M7 (/s//+ LAYER M8 (/' "$def" >"$cases/m8.def"
expect_failure layers_def_m8 "DEF FAIL: above M7: M8 pin" check_layers --def "$cases/m8.def"

awk '!done && /^ *OBS *$/ { print; print "      LAYER M8 ;"; print "        RECT 0 0 1 1 ;"; done = 1; next } { print }' \
  "$lef" >"$cases/m8.lef"
expect_failure layers_lef_m8 "LEF FAIL: above M7: M8 obstruction" check_layers --lef "$cases/m8.lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
