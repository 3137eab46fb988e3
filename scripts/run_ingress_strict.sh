#!/usr/bin/env bash
# usage: scripts/run_ingress_strict.sh [-s SOURCE] [-r PLUSARGS]..., SOURCE being a source
# tree such as the final revision's (default: the checkout) and each PLUSARGS one run
# (default: the runs of make test-ingress-strict)
# exit status 1 when a run fails, 2 when the bench can't be built
set -u
cd "$(dirname "$0")/.."

source_tree=.
work=${CHECK_WORK:-build/checks}/ingress_strict
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    -s)
      source_tree=$2
      work=${work}_final
      shift 2
      ;;
    -r)
      runs+=("$2")
      shift 2
      ;;
    *)
      echo "INGRESS-STRICT ERROR unknown option $1"
      exit 2
      ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=abort_chain_records +seed=21" "+test=failing_chain_records +seed=24")
fi
if [ ! -f "$source_tree/design.json" ] || [ ! -d "$source_tree/rtl" ]; then
  echo "INGRESS-STRICT ERROR no source tree at $source_tree"
  exit 2
fi

rm -rf "$work"
mkdir -p "$work"

# package first
sources=("$source_tree/rtl/lrc_pkg.sv")
for file in "$source_tree"/rtl/*.sv; do
  [ "$file" = "$source_tree/rtl/lrc_pkg.sv" ] || sources+=("$file")
done
sources+=("$source_tree"/sim/*.sv "$source_tree/tb/lrc_tb_pkg.sv" "$source_tree/tb/lrc_scrub_tb.sv")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module lrc_scrub_tb -j 2 --Mdir "$work/obj" -o bench \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  echo "INGRESS-STRICT ERROR build failed, see $work/build.log"
  exit 2
fi

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$source_tree/design.json")

# falls of in_ready counted against the drain and re-drain steps alone
failed=0
for plusargs in "${runs[@]}"; do
  name="$(echo "$plusargs" | tr -d '+' | tr ' ' ',')"
  log="$work/$name.log"
  timeout 300 "$work/obj/bench" $plusargs +period_ns="$period" > "$log" 2>&1
  grep 'in_ready low in\|falls beyond\|at most [0-9]* records waiting\|records taken in the span' "$log"
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "INGRESS-STRICT PASS $name"
  else
    echo "INGRESS-STRICT FAIL $name: $(grep -c 'BENCH FAIL cycle' "$log") failed checks, the first $(grep -m1 '%Error\|BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || exit 1
