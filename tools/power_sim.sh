#!/bin/bash
# usage: tools/power_sim.sh NETLIST SAIF
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${1:?netlist}
SAIF=${2:?saif}
POPPY=${POPPY:-poppy}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
RUN=${POWER_SIM_DIR:-$ROOT/${SPM_BUILD:-build}/verif/power_sim}
DEFINES="+define+FUNCTIONAL"
for name in ${SPM_DEFINES:-}; do
  DEFINES="$DEFINES +define+$name"
done
START=$(date +%s)

fail() {
  echo "POWER SIM FAIL: $* ($(( $(date +%s) - START )) s)"
  exit 1
}

[ -f "$NETLIST" ] || fail "$NETLIST does not exist"
mkdir -p "$RUN" "$(dirname "$SAIF")" || fail "cannot make $RUN"
rm -f "$SAIF"

# SOURCES
# The kit's cell and SRAM models without their timing, so the run is
# zero-delay and the activity holds no glitches, as at sign-off.
cat > "$RUN/files.f" <<FILES
$ROOT/tb/thurso_spm_tb.sv
$NETLIST
$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v
$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$LIBS/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
FILES
while read -r source; do
  [ -f "$source" ] || fail "$source does not exist"
done < "$RUN/files.f"

# RUN
# The bench reads its case files from the clone's root.
cd "$ROOT" || fail "no $ROOT"
timeout "${POWER_SIM_TIMEOUT:-3600}" "$POPPY" sim -f "$RUN/files.f" --top thurso_spm_tb $DEFINES -nospecify \
  +test=workload +period_ns=8.51 --activity "$SAIF" --activity-scope thurso_spm_tb.dut \
  --threads 4 --cache "$RUN/cache" > "$RUN/run.log" 2>&1
status=$?
grep -E '^workload:|BENCH (PASS|FAIL)' "$RUN/run.log" | head -5
if [ $status -ne 0 ] || ! grep -q 'BENCH PASS' "$RUN/run.log" || [ ! -s "$SAIF" ]; then
  fail "exit $status on $NETLIST (see $RUN/run.log)"
fi
echo "POWER SIM PASS: $SAIF ($(( $(date +%s) - START )) s)"
