#!/bin/bash
# usage: tools/netlist.sh [DATABASE] [NETLIST]
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
DATABASE=${1:-$ROOT/build/flow/results/ihp-sg13g2/thurso_spm/base/3_3_place_gp.odb}
NETLIST=${2:-$ROOT/build/verif/ci_flow.v}
LAYPNR=${LAYPNR:-laypnr}
LOG=${NETLIST%.v}.log

if [ ! -f "$DATABASE" ]; then
  echo "NETLIST FAIL: $DATABASE does not exist"
  exit 1
fi
mkdir -p "$(dirname "$NETLIST")"
rm -f "$NETLIST"

ODB_FILE=$DATABASE NETLIST=$NETLIST timeout 600 "$LAYPNR" -exit -no_init -threads 4 \
  "$ROOT/scripts/write_netlist.tcl" > "$LOG" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$NETLIST" ]; then
  echo "NETLIST FAIL: no netlist written from $DATABASE (exit $status, see $LOG)"
  exit 1
fi
echo "NETLIST PASS: $NETLIST written from $DATABASE"
