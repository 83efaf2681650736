#!/bin/sh
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 bank|top NETLIST CHAINS [BANK_NETLIST]"
  echo "a netlist given as .odb is written out by openroad first"
  exit 2
fi
level=$1
netlist=$(realpath "$2") || exit 2
chains=$3
bank_netlist=${4:+$(realpath "$4")}
[ -n "${4:-}" ] && [ -z "$bank_netlist" ] && exit 2
cd "$(dirname "$0")/.."
name=$(basename "$netlist")
folder=$(basename "$(dirname "$netlist")")
work=${SCAN_SHIFT_WORK:-build/sims/scan/${level}_${folder}_$(echo "$name" | tr . _)}
timeout_s=${SCAN_SHIFT_TIMEOUT:-3600}
mkdir -p "$work"
rm -f "$work/scan_out.txt" "$work/sim.vvp"

fail() {
  echo "$1"
  echo "scan_shift $level: FAIL, could not run"
  exit 2
}

# NETLISTS FROM DATABASES
# The database is only read.
write_netlist() {
  database=$1
  target=$2
  printf 'read_db %s\nwrite_verilog -remove_cells {} %s\n' "$database" "$target" > "$target.tcl"
  openroad -no_init -exit "$target.tcl" > "$target.log" 2>&1 || fail "openroad could not write $target, see $target.log"
  [ -s "$target" ] || fail "openroad wrote no netlist from $database"
}
case $netlist in
  *.odb) write_netlist "$netlist" "$work/${level}.v"; netlist=$work/${level}.v ;;
esac
case $bank_netlist in
  *.odb) write_netlist "$bank_netlist" "$work/tsr_bank.v"; bank_netlist=$work/tsr_bank.v ;;
esac

echo "scan_shift $level: $netlist${bank_netlist:+ with $bank_netlist}, $chains chains"
start=$(date +%s)

# TESTBENCH
python3 scripts/scan_shift.py prepare "$level" "$netlist" "$chains" $bank_netlist --work "$work" ||
  fail "no testbench"

# COMPILE
iverilog -g2012 -s scan_shift_tb -o "$work/sim.vvp" -c "$work/files.f" > "$work/compile.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20; fail "compile failed"; }
compiled=$(date +%s)

# SIMULATE
timeout "$timeout_s" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 ||
  { tail -n 20 "$work/sim.log"; fail "simulation failed or passed its ${timeout_s} s limit"; }
grep -q "^SHIFT END" "$work/sim.log" || fail "the simulation did not reach its end"
simulated=$(date +%s)

# CHECK
python3 scripts/scan_shift.py check --work "$work"
status=$?
echo "times: compile $((compiled - start)) s, simulation $((simulated - compiled)) s"
case $status in
  0) echo "scan_shift $level: PASS" ;;
  1) echo "scan_shift $level: FAIL" ;;
  *) echo "scan_shift $level: FAIL, could not run" ;;
esac
exit $status
