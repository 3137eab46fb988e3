#!/usr/bin/env bash
# usage: scripts/check_scan.sh LEVEL [NETLIST [PARTITION_NETLIST ...]]
# exit status 1 when a chain is broken or shifts wrong bits, 2 when the
# simulation can't be built or doesn't finish
set -u
cd "$(dirname "$0")/.."

level=$1
revision=${REVISION:-base}
results=build/$level/results/asap7/$level/$revision
netlist=${2:-$results/6_final.v}
logs=build/$level/logs/asap7/$level/$revision
# the chains as last stitched: after the clock tree where the level stitches
# them again in the order of the leaf drivers (SCAN_RESTITCH), else at placement
stitch_log=$logs/3_3_place_gp.log
if grep -q 'FLW-0926' "$logs/4_1_cts.log" 2>/dev/null; then
  stitch_log=$logs/4_1_cts.log
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${CHECK_WORK:-build/checks}/scan_$level
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
  echo "SCAN ERROR $netlist does not exist"
  exit 2
fi

# partitions stand as macros in the top's netlist
netlists=("$netlist")
if [ $# -gt 2 ]; then
  netlists+=("${@:3}")
elif [ "$level" = lrc_scrub ]; then
  for partition in lrc_lane lrc_tracker; do
    netlists+=("build/$partition/results/asap7/$partition/$revision/6_final.v")
  done
fi
for file in "${netlists[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN ERROR $file does not exist"
    exit 2
  fi
done

python3 scripts/scan_chains.py "$work" "$level" "$stitch_log" "${netlists[@]}"
traced=$?
if [ ! -f "$work/chains.args" ]; then
  exit 2
fi

# The kit has behavioural models of its RVT cells only, so every threshold
# flavour is renamed to RVT, except the clock gate, which has its own model.
# The flip-flop outputs get 10 ps of delay because the cell models have none
# and in a zero-delay clock tree data can race the clock through the chain.
sed -E 's/(\b[A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g; s/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' \
  "${netlists[@]}" > "$work/netlist.v"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_cells.v"
if ! grep -q 'buf #0.01' "$work/seq_cells.v"; then
  echo "SCAN ERROR flip-flop outputs in $cells not recognized"
  exit 2
fi

models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*.v "$cells/empty.v" "$work/seq_cells.v" sim/*.sv)
if ! iverilog -g2012 -s lrc_scan_tb -o "$work/scan.vvp" "${models[@]}" "$work/netlist.v" \
    "$work/lrc_scan_level.sv" tb/lrc_scan_tb.sv > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "SCAN ERROR compile failed, see $work/compile.log"
  exit 2
fi

# the lane shifts in a few minutes, the tracker's 4,905-flop chains took 22
# and the whole top 44 (top-scan-1)
case $level in
  lrc_lane) limit=600 ;;
  lrc_tracker) limit=3600 ;;
  *) limit=7200 ;;
esac
# shellcheck disable=SC2046
timeout "${SCAN_TIMEOUT:-$limit}" vvp -n "$work/scan.vvp" $(cat "$work/chains.args") > "$work/run.log" 2>&1
grep '^SCAN' "$work/run.log"
if grep -q '^SCAN FAIL' "$work/run.log" || [ "$traced" -ne 0 ]; then
  exit 1
fi
if ! grep -q '^SCAN PASS' "$work/run.log"; then
  echo "SCAN ERROR no verdict, see $work/run.log"
  exit 2
fi
exit 0
