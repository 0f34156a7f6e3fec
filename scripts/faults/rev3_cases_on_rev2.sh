#!/bin/bash
# Revision 3's bench on revision 2's RTL, on which the bench runs that hold the
# frame control cases of revision 3 must fail: there a FLUSH whose command
# meets a start of frame is lost, and a pixel in the blanking before a taken
# flush sets no BLANK flag. Run from the top of the checkout. BUILD names the
# build folder (build unless given), SIM_CPUS the cores of the simulator.

runs=("+test=flush" "+test=errors")
work=${BUILD:-build}/faults/rev3_cases_on_rev2
cpus=${SIM_CPUS:-0-3}

rm -rf "$work"
mkdir -p "$work"
python3 eco/apply.py --patches eco/eco1/rtl.patch eco/eco1/tb.patch eco/rev3/tb.patch \
  --out "$work/src" --prefix "$work/src" --makefile "$work/src.mk" > "$work/apply.log" 2>&1 \
  || { cat "$work/apply.log"; exit 1; }
{ ls "$work"/src/tb/models/*.sv
  sed -n 's/^ECO_RTL_FILES := //p' "$work/src.mk" | tr ' ' '\n'
  echo "$work/src/tb/demosaic_tb.sv"; } > "$work/files.f"

failed_as_expected=0
number=0
for args in "${runs[@]}"; do
  number=$((number + 1))
  log=$work/run$number.log
  taskset -c "$cpus" make --no-print-directory -s -f tools/tools.mk \
    --eval 'bench-run: ; $(call SIM_RUN,$(FILES),demosaic_tb) $(ARGS)' bench-run FILES="$work/files.f" ARGS="$args" \
    > "$log" 2>&1 < /dev/null
  status=$?
  echo "fault $args on revision 2:"
  grep -h -m 12 -e '^ERROR' -e '^BENCH' "$log"
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    failed_as_expected=$((failed_as_expected + 1))
  else
    echo "fault $args on revision 2: the bench passed ($log)"
  fi
done

echo "rev3 cases on revision 2: $failed_as_expected of ${#runs[@]} runs failed"
[ $failed_as_expected -eq ${#runs[@]} ]
