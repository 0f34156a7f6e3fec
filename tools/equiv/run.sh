#!/bin/bash
# Usage: tools/equiv/run.sh WORK_DIR DIRECTIONS "LIBERTY_FILES" NETLIST.. -- RTL_FILE..
set -euo pipefail

work_dir=$1
directions=$2
read -r -a libraries <<< "$3"
shift 3
netlists=()
while [[ $# -gt 0 && $1 != -- ]]; do
  netlists+=("$(realpath "$1")")
  shift
done
shift
rtl_files=("$@")

threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-600}
tool_dir=$(realpath "$(dirname "$0")")

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down.
work=$(realpath -m "$work_dir")
rm -rf "$work/in"
mkdir -p "$work/in"
liberty=$(printf "'%s', " "${libraries[@]}")
liberty=${liberty%, }

# REFERENCE
# scan_out is tied low in the RTL and carries the chain ends in the layout,
# so it leaves the reference and every netlist copy. scan_en is held low.
gatesyn ref --top demosaic -G DIRECTIONS="$directions" \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out \
  --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "${rtl_files[@]}" > "$work/reference.log" 2>&1 || {
  tail -20 "$work/reference.log"
  exit 1
}

# NETLIST COPIES
copies=()
for netlist in "${netlists[@]}"; do
  copy=$(basename "$netlist")
  python3 "$tool_dir/drop_outputs.py" "$netlist" "$work/in/$copy" scan_out
  copies+=("$copy")
done

# PROOFS
# The first netlist is proved against the RTL. Each later one is proved
# against the netlist before it. Both proofs leave the registers free (mode
# replace), because the placed netlist holds spare flops that have no
# partner; a spare reaches only scan inputs, which scan_en held low hides.
cd "$work"
failed=0
golden=""
for copy in "${copies[@]}"; do
  if [[ -z $golden ]]; then
    name=rtl_${copy%.v}
    template=$tool_dir/rtl_netlist.yaml
  else
    name=${golden%.v}_${copy%.v}
    template=$tool_dir/netlist_netlist.yaml
  fi
  sed -e "s|@NETLIST@|$copy|" -e "s|@GOLDEN@|$golden|" -e "s|@NAME@|$name|" \
      -e "s|@LIBERTY@|$liberty|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
      "$template" > "$name.yaml"

  start=$SECONDS
  status=0
  eqcheck --config "$name.yaml" > "$name.out" 2>&1 || status=$?
  verdict=$(grep -o 'Verdict: .*' "$name.out" | tail -1 | cut -c1-160)
  printf '%-24s exit %d  %4d s  %s\n' "$name" "$status" $((SECONDS - start)) "${verdict:-no verdict}"
  if [[ $status -ne 0 ]]; then
    failed=1
  fi
  golden=$copy
done
exit $failed
