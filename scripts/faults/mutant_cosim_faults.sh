#!/bin/bash
# Bad inputs of make mutant-cosim, each of which must make it fail: the
# survivor and the control swapped, the collar mutant's site moved to a bank
# that does not exist, and a time limit that no run can meet. Arguments go to
# every make call (BUILD=... for a scratch folder).

cycles=2000000
failed_as_expected=0

run_fault() {
  local name=$1
  local log
  local status
  shift
  log=$(mktemp)
  make --no-print-directory mutant-cosim MUTANT_CYCLES=$cycles "$@" > "$log" 2>&1
  status=$?
  echo "fault $name:"
  grep -h -e 'FAIL' -e '^mutant-cosim: pass' "$log"
  rm -f "$log"
  if [ $status -ne 0 ]; then
    failed_as_expected=$((failed_as_expected + 1))
  else
    echo "fault $name: make mutant-cosim passed"
  fi
}

run_fault swapped MUTANT_SURVIVORS="read_bank1 collar_enable_reset" MUTANT_CONTROL=read_bank3 "$@"
run_fault site MUTANT_SITE="u_raw_store.g_bank[4].u_bank.u_collar" "$@"
run_fault timeout MUTANT_TIMEOUT=1 "$@"

echo "mutant-cosim faults: $failed_as_expected of 3 failed"
[ $failed_as_expected -eq 3 ]
