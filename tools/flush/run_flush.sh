#!/usr/bin/env bash
set -u

expect_break=0
work=
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --expect-break) expect_break=1 ;;
    --work) work=${2:-}; options+=("$1" "${2:-}"); shift ;;
    *) options+=("$1") ;;
  esac
  shift
done
if [ -z "$work" ]; then
  echo "flush: no --work folder given" >&2
  exit 1
fi
here=$(dirname "$0")
rm -rf "$work"
mkdir -p "$work"

# BENCH
python3 "$here/flush_bench.py" "${options[@]}" 2>&1 | tee "$work/bench.log"
bench_status=${PIPESTATUS[0]}
if [ "$bench_status" != 0 ] && [ "$bench_status" != 3 ]; then
  echo "flush: the testbench could not be written" >&2
  exit 1
fi

# SIMULATION
# The cell models carry specify blocks with zero delays only, so they are left out.
start=$(date +%s%N)
poppy sim --top flush_tb -nospecify --threads 4 --seed 1 -f "$work/files.f" > "$work/sim.log" 2>&1
sim_status=$?
end=$(date +%s%N)
grep '^flush:' "$work/sim.log"
echo "flush: simulation took $(( (end - start) / 1000000 )) ms, exit $sim_status"

passed=0
if [ "$sim_status" = 0 ] && grep -q '^flush: all [0-9]* chains passed' "$work/sim.log"; then
  passed=1
fi
failed=0
if [ "$sim_status" = 1 ] && grep -q 'chains failed' "$work/sim.log"; then
  failed=1
fi
if [ "$passed" = 0 ] && [ "$failed" = 0 ]; then
  echo "flush: the simulation ended without a verdict, see $work/sim.log" >&2
  tail -20 "$work/sim.log" >&2
  exit 1
fi

# VERDICT
if [ "$expect_break" = 1 ]; then
  if [ "$failed" = 1 ] && [ "$bench_status" = 3 ]; then
    echo "flush: the cut chain was caught, as expected"
    exit 0
  fi
  echo "flush: the cut chain went unnoticed" >&2
  exit 1
fi
if [ "$passed" = 1 ] && [ "$bench_status" = 0 ]; then
  echo "flush: PASS"
  exit 0
fi
echo "flush: FAIL" >&2
exit 1
