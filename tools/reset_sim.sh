#!/bin/bash
# usage: tools/reset_sim.sh [NETLIST]
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
TOP=${SPM_TOP:-thurso_spm}
BUILD=${SPM_BUILD:-build}
NETLIST=${1:-$ROOT/$BUILD/flow/synth/$TOP.v}
POPPY=${POPPY:-poppy}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
BENCH=${RESET_BENCH:-$ROOT/tb/thurso_spm_reset_tb.sv}
RUN=${RESET_SIM_DIR:-$ROOT/$BUILD/verif/reset_sim}
DEFINES="+define+FUNCTIONAL"
for name in ${SPM_DEFINES:-}; do
  DEFINES="$DEFINES +define+$name"
done
START=$(date +%s)

fail() {
  echo "RESET SIM FAIL: $* ($(( $(date +%s) - START )) s)"
  exit 1
}

[ -f "$NETLIST" ] || fail "$NETLIST does not exist"
mkdir -p "$RUN" || fail "cannot make $RUN"

# SOURCES
# The kit's cell and SRAM models, four-state and without their timing checks.
cat > "$RUN/files.f" <<FILES
$BENCH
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
timeout 600 "$POPPY" sim -f "$RUN/files.f" --top thurso_spm_reset_tb $DEFINES -nospecify \
  --threads 4 --cache "$RUN/cache" > "$RUN/run.log" 2>&1
status=$?
grep -E '^RESET SIM|RESET SIM FAIL' "$RUN/run.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^RESET SIM PASS' "$RUN/run.log"; then
  fail "exit $status on $NETLIST (see $RUN/run.log)"
fi
echo "RESET SIM PASS: $NETLIST ($(( $(date +%s) - START )) s)"
