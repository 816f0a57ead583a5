#!/bin/sh
# Scan shift simulation of a stitched netlist

netlist=$1
build=${2:-build/own_checks/scan_shift}
threads=${SIM_THREADS:-4}
simulator=${SIMULATOR:-poppy}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"

fail() {
  echo "scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

# Check the inputs and the simulator
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "cell model $file is missing"
done
for memory in $memories; do
  [ -f "$srams/$memory.v" ] || fail "SRAM model $srams/$memory.v is missing"
done
command -v "$simulator" > /dev/null || fail "$simulator is not installed"
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build/chain_lengths.f" "$build/scan_shift.log"

# Trace the chains in the netlist
echo "scan shift: tracing the chains of $netlist"
python3 scripts/scan_chains.py "$netlist" --plusargs "$build/chain_lengths.f" || fail "chain trace failed"

# Copy the cell models with a delay on every flip-flop output
python3 scripts/cell_models.py "$cells/sg13g2_stdcell.v" "$build/sg13g2_stdcell.v" || fail "cell models failed"

# Simulate in four states from an unknown start, without timing checks
{
  echo "$build/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for memory in $memories; do echo "$srams/$memory.v"; done
  echo "$netlist"
  echo "tb/scan_shift_tb.sv"
} > "$build/files.f"
echo "scan shift: simulating, log in $build/scan_shift.log"
"$simulator" sim -DFUNCTIONAL -nospecify --threads "$threads" --top scan_shift_tb -f "$build/files.f" -f "$build/chain_lengths.f" \
  > "$build/scan_shift.log" 2>&1
status=$?
grep '^scan shift:\|SCAN SHIFT\|rror' "$build/scan_shift.log"

# Pass only on the bench's own verdict and a clean exit
[ $status -eq 0 ] || fail "simulator exited with $status"
grep -q '^SCAN SHIFT PASS' "$build/scan_shift.log" || fail "no pass line in $build/scan_shift.log"
echo "scan shift: PASS"
