#!/bin/bash
# usage: tools/race_sim.sh [WORK] [RTL]
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
WORK=${1:-$ROOT/build/race}
RTL=${2:-$ROOT/rtl}
POPPY=${POPPY:-poppy}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
LIBERTY=$CELLS/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP=spm_ring_race_top
BENCH=spm_ring_race_tb
SWEEPS="a b b_load"
START=$(date +%s)

fail() {
  echo "RACE SIM FAIL: $* ($(( $(date +%s) - START )) s)"
  exit 1
}

for tool in gatesyn sta "$POPPY"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$WORK" || fail "cannot make $WORK"
WORK=$(cd "$WORK" && pwd -P)
[ -d "$RTL" ] || fail "$RTL does not exist"
RTL=$(cd "$RTL" && pwd)

SOURCES="$RTL/spm_sync.sv $RTL/spm_reset_sync.sv $RTL/spm_ring.sv $ROOT/tb/spm_ring_race_top.sv"
for source in $SOURCES $LIBERTY $CELLS/verilog/sg13g2_udp.v $CELLS/verilog/sg13g2_stdcell.v $ROOT/tb/$BENCH.sv; do
  [ -f "$source" ] || fail "$source does not exist"
done

# Results of an earlier run never count.
NETLIST=$WORK/$TOP.v
SDF=$WORK/$TOP.sdf
LOG=$WORK/sim.log
rm -f "$NETLIST" "$SDF" "$LOG" "$WORK/timing_checks.txt"

# SYNTHESIS
# Registers are kept as written, as in the block's own synthesis, so that
# the synchroniser stages stay apart. No clock is given: the delays come
# from the cells, not from the period.
cat > "$WORK/synth.tcl" <<EOF
set_register_policy keep
set_keep_registers
read_liberty $LIBERTY
read_rtl -top $TOP $SOURCES
synthesize
report_cell_usage
write_verilog -noattr $NETLIST
EOF
gatesyn "$WORK/synth.tcl" > "$WORK/synth.log" 2>&1 || fail "synthesis failed (see $WORK/synth.log)"
[ -s "$NETLIST" ] || fail "no netlist written"
grep -q '^Note: \[FLOW-040\]' "$WORK/synth.log" && grep '^Note: \[FLOW-040\]' "$WORK/synth.log" | sed 's/^Note: \[FLOW-040\] /netlist: /'

# SDF
# Slow corner with the library's default wire load (1k, mode top) and ideal
# input ports. The timer leaves the asynchronous clear arcs out unless told,
# and would write them as zero, which hides the path that races.
cat > "$WORK/sdf.tcl" <<EOF
read_liberty $LIBERTY
read_verilog $NETLIST
link_design $TOP
set sta_preset_clear_arcs_enabled 1
set_wire_load_mode top
set_wire_load_model -name 1k
write_sdf -divider . -digits 4 $SDF
exit
EOF
sta -no_init -exit "$WORK/sdf.tcl" > "$WORK/sdf.log" 2>&1 || fail "SDF not written (see $WORK/sdf.log)"
[ -s "$SDF" ] || fail "no SDF written"
grep -q 'IOPATH RESET_B Q () (0.0000::0.0000)' "$SDF" && fail "SDF has zero clear arcs"

# SIMULATION
# Notifiers are held so that a flop whose setup or hold is violated still
# takes 0 or 1, as the interface note allows. The violations are listed.
cat > "$WORK/files.f" <<EOF
$ROOT/tb/$BENCH.sv
$NETLIST
$CELLS/verilog/sg13g2_udp.v
$CELLS/verilog/sg13g2_stdcell.v
EOF
timeout 600 "$POPPY" sim -f "$WORK/files.f" --top $BENCH -sdf "max:$BENCH.dut=$SDF" +no_notifier \
  -tchk_report "$WORK/timing_checks.txt" --cache "$WORK/cache" > "$LOG" 2>&1
status=$?

# RESULTS
annotation=$(grep -m1 '^\[sdf\]' "$LOG")
[ -n "$annotation" ] || fail "no SDF annotation reported (see $LOG)"
echo "$annotation" | grep -Eq 'cells ([0-9]+)/\1 matched \(0 not found' || fail "SDF cells not all matched: $annotation"
echo "$annotation" | grep -Eq 'IOPATH ([0-9]+) \(\1 applied\)' || fail "SDF paths not all applied: $annotation"
echo "$annotation" | grep -q 'parse errors 0' || fail "SDF parse errors: $annotation"
grep -m1 '^CLOCK TO OUTPUT' "$LOG" || fail "clock to output not measured (see $LOG)"
grep -m1 '^\[tchk\]' "$LOG"

result=0
for sweep in $SWEEPS; do
  line=$(grep -m1 "^SWEEP $sweep:" "$LOG")
  if [ -z "$line" ]; then
    echo "SWEEP $sweep: did not run"
    result=1
    continue
  fi
  echo "$line"
  grep "^  $sweep: " "$LOG"
  echo "$line" | grep -q ' 0 failures$' || result=1
done

[ $status -eq 0 ] || fail "simulator exit $status on $RTL (see $LOG)"
[ $result -eq 0 ] || fail "$RTL (see $LOG)"
grep -q '^RACE SIM PASS' "$LOG" || fail "no pass reported (see $LOG)"
echo "RACE SIM PASS: $RTL ($(( $(date +%s) - START )) s)"
