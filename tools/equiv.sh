#!/bin/bash
# usage: tools/equiv.sh [NETLIST]
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
TOP=${SPM_TOP:-thurso_spm}
BUILD=${SPM_BUILD:-build}
DESIGN_JSON=${SPM_DESIGN_JSON:-design.json}
NETLIST=${1:-$ROOT/$BUILD/verif/ci_flow.v}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
MACROS="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
START=$(date +%s)

fail() {
  echo "EQUIV FAIL: $* ($(( $(date +%s) - START )) s)"
  exit 1
}

# The checker refuses a path through a link and inputs in its own folder.
RUN=$(realpath -m "$ROOT/$BUILD/verif/equiv")
[ -f "$NETLIST" ] || fail "$NETLIST does not exist"
rm -rf "$RUN"
mkdir -p "$RUN/in" || fail "cannot make $RUN"

# REFERENCE
LIB_ARGS="--lib $LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $MACROS; do
  LIB_ARGS="$LIB_ARGS --lib $LIBS/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
RTL=$(cd "$ROOT" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON") \
  || fail "$DESIGN_JSON names no RTL"
DEFINES=""
for name in ${SPM_DEFINES:-}; do
  DEFINES="$DEFINES -D $name"
done
(cd "$ROOT" && timeout 300 "$GATESYN" ref --top "$TOP" $DEFINES $LIB_ARGS --remove-port scan_out \
  --findings "$RUN/in/ref.findings" -o "$RUN/in/ref.v" $RTL) > "$RUN/ref.log" 2>&1 \
  || fail "the reference was not written (see $RUN/ref.log)"

# CANDIDATE
# A copy of the netlist in which scan_out is a plain wire.
python3 - "$NETLIST" "$RUN/in/net.v" <<'PYTHON' || fail "scan_out could not be taken off $NETLIST"
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
opening = header.index("(") + 1
ports = [port.strip() for port in header[opening:].split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port")
ports.remove("scan_out")
text = header[:opening] + ",\n    ".join(ports) + text[header_end:]
text, count = re.subn(r"^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration")
open(sys.argv[2], "w").write(text)
PYTHON

# CHECK
sed -e "s|@PDK_ROOT@|$PDK_ROOT|g; s|@TOP@|$TOP|g" "$ROOT/tools/equiv.yaml" > "$RUN/job.yaml"
cd "$RUN" || fail "cannot enter $RUN"
timeout 1500 "$EQCHECK" --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1)
SECONDS_TAKEN=$(( $(date +%s) - START ))
if [ $status -ne 0 ]; then
  fail "exit $status, ${verdict:-no verdict} (see $RUN/eqcheck.out)"
fi
echo "EQUIV PASS: $NETLIST equals the RTL, ${verdict} ($SECONDS_TAKEN s)"
