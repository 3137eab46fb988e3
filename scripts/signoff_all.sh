#!/usr/bin/env bash
# make signoff: builds every level of both revisions from their sources to GDS
# and hand-off views, runs the sign-off command on each level and then the
# project's own checks, each named, with a closing count. A level that fails
# to build fails its sign-off and the checks that need it; nothing is skipped
# silently. SIGNOFF_REVISIONS=base limits the run to the base revision.
set -uo pipefail
cd "$(dirname "$0")/.."

revisions=${SIGNOFF_REVISIONS:-base final}
work=build/signoff-all

levels="lrc_lane lrc_tracker lrc_scrub"

# content of the sources that a step reads: a partition's stages read the
# shared flow but the top's own scripts, the top's stages read every source,
# a sign-off adds its configuration, a level's own checks the check scripts,
# and the other checks read everything
hash_sources() {
  git ls-files -z -- "$@" | xargs -0 sha1sum | sha1sum | cut -c1-40
}
top_scripts=(cts_structure cts_top final_top floorplan_top pdn_feed_rows pdn_top repeaters_top)
level_key() {
  local revision=$1 level=$2 name
  local paths=(rtl sim designs design.json Makefile scripts/gds_unique_vias.py flow/common.mk flow/top.mk
    flow/handoff.mk flow/pins "flow/$level" "constraints/$level.*" flow/scripts)
  for name in "${top_scripts[@]}"; do
    paths+=(":(exclude)flow/scripts/$name.tcl")
  done
  [ "$revision" = final ] && paths+=(eco)
  [ "$level" = lrc_scrub ] && paths=(rtl sim tb tests model designs design.json Makefile scripts flow
    constraints eco)
  hash_sources "${paths[@]}"
}
all_key=$(hash_sources rtl eco flow constraints scripts signoff sim tb tests model designs design.json Makefile)
step_key() {
  local name=$1 step level revision
  for level in $levels; do
    case "$name" in
      *-"$level"-base|*-"$level"-final)
        revision=${name##*-}
        step=${name%%-"$level"-*}
        case "$step" in
          place|cts|route|final|eco|build|views) level_key "$revision" "$level" ;;
          signoff) echo "$(level_key "$revision" "$level")$(hash_sources signoff)" ;;
          *) echo "$(level_key "$revision" "$level")$(hash_sources scripts tests)" ;;
        esac
        return ;;
    esac
  done
  echo "$all_key"
}

# A run that ended with its session goes on with SIGNOFF_RESUME=1, and a step
# that passed is kept while the sources that it reads are the same. A level
# whose sources changed is built again from an empty folder. A new checkout
# dates every source after the build, so the build folders that stay get
# their dates back first, in their old order, or the flow would build every
# level again.
restamp() {
  local folders=() folder
  for folder in build/lrc_lane build/lrc_tracker build/lrc_scrub build/final build/views build/handoff; do
    [ -d "$folder" ] && folders+=("$folder")
  done
  [ "${#folders[@]}" -gt 0 ] || return 0
  local list="$work/restamp.list"
  find "${folders[@]}" -type f -printf '%T@ %p\n' | sort -n | cut -d' ' -f2- > "$list"
  awk -v start="$(date +%s)" -v total="$(wc -l < "$list")" \
    '{ printf "%.3f %s\n", start - 1 - (total - NR) * 0.001, $0 }' "$list" |
    while read -r stamp file; do touch -d "@$stamp" "$file"; done
}

kept() {
  local name=$1
  [ "${SIGNOFF_RESUME:-0}" = 1 ] && grep -q '^PASS' "$work/$name.result" 2>/dev/null &&
    [ "$(cat "$work/$name.key" 2>/dev/null)" = "$(step_key "$name")" ]
}

if [ "${SIGNOFF_RESUME:-0}" = 1 ]; then
  if [ ! -f "$work/started" ]; then
    echo "FAIL resume: no run in $work"
    exit 1
  fi
  echo "resuming the run of $(cat "$work/started") (commit $(cat "$work/commit")) at commit $(git rev-parse HEAD)"
  for revision in base final; do
    for level in $levels; do
      if ! kept "place-$level-$revision"; then
        rm -rf "build/$level"/{results,logs,reports,objects}/asap7/"$level/$revision" \
          "build/views/$revision/$level".* "$work"/*-"$level-$revision".result
      fi
    done
  done
  restamp
else
  rm -rf "$work"
  mkdir -p "$work"
  git rev-parse HEAD > "$work/commit"
  date -u +%FT%TZ > "$work/started"
fi

check() {
  local name="$1"
  shift
  local log="$work/$name.log"
  local start=$SECONDS
  if kept "$name"; then
    echo "$(cat "$work/$name.result"), kept"
    return 0
  fi
  step_key "$name" > "$work/$name.key"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s, ended $(date -u +%FT%TZ))" | tee "$work/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s, ended $(date -u +%FT%TZ))" | tee "$work/$name.result"
    tail -n 25 "$log" | sed 's/^/    /'
    return 1
  fi
}

passed_all() {
  local name
  for name in "$@"; do
    grep -q '^PASS' "$work/$name.result" 2>/dev/null || return 1
  done
}

# a level from placement to its final database (the earlier stages come with
# the placement), each stage a step of its own
# SIGNOFF_LAST_STAGE stops every level after that stage, so that a session
# can end before a long detailed route and the next one start with it
build_level() {
  local revision=$1 level=$2 cores=$3
  for stage in place cts route final eco; do
    check "$stage-$level-$revision" make --no-print-directory REVISION="$revision" NUM_CORES="$cores" \
      ROUTE_CORES="$cores" "$stage-$level" || return 1
    if [ "$stage" = "${SIGNOFF_LAST_STAGE:-eco}" ] && [ "$stage" != eco ]; then
      echo "stopped after $stage (SIGNOFF_LAST_STAGE)"
      return 1
    fi
  done
}

# a revision's partitions side by side, each with its hand-off views
build_partitions() {
  local revision=$1 lane_cores=$2 tracker_cores=$3
  ( check "build-lrc_lane-$revision" build_level "$revision" lrc_lane "$lane_cores" &&
    check "views-lrc_lane-$revision" make --no-print-directory REVISION="$revision" views-lrc_lane ) &
  ( check "build-lrc_tracker-$revision" build_level "$revision" lrc_tracker "$tracker_cores" &&
    check "views-lrc_tracker-$revision" make --no-print-directory REVISION="$revision" views-lrc_tracker ) &
  wait
}

# a revision's top, once its partitions' views are written
build_top() {
  local revision=$1 cores=$2
  if passed_all "views-lrc_lane-$revision" "views-lrc_tracker-$revision"; then
    check "build-lrc_scrub-$revision" build_level "$revision" lrc_scrub "$cores"
  fi
}

# The base's partitions first, then the base's top beside the final
# revision's partitions, then the final revision's top.
# The final revision's sources: the layout flows read its RTL (final-rtl), and
# its sign-off configurations its design files, RTL and bench (final-src,
# build/final/src), which a clean checkout does not have. A kept final-src
# step is run again when its folder is gone.
if [[ " $revisions " == *" final "* ]]; then
  check final-rtl make --no-print-directory REVISION=final final-rtl
  [ -f build/final/src/design.json ] || rm -f "$work/final-src.result"
  check final-src make --no-print-directory final-src
fi
build_partitions base 2 13
if [[ " $revisions " == *" final "* ]]; then
  if kept build-lrc_scrub-base; then
    build_partitions final 2 13
  else
    build_top base 4 &
    build_partitions final 2 9 &
    wait
  fi
  build_top final 8
else
  build_top base 8
fi

# the sign-off command on every level, the partitions before the top, each
# into its own folder (build/signoff/NAME-REVISION), where the top's level
# check and the flat IR analysis read them
for revision in $revisions; do
  suffix=$([ "$revision" = final ] && echo -final)
  for level in lrc_lane lrc_tracker lrc_scrub; do
    check "signoff-$level-$revision" signoff run "signoff/$level$suffix.toml" --record
  done
done

# the own checks, each with its bad case
check reset-x make --no-print-directory check-reset-x check-reset-x-test
for revision in $revisions; do
  for level in lrc_lane lrc_tracker lrc_scrub; do
    check "scan-$level-$revision" make --no-print-directory REVISION="$revision" "check-scan-$level"
    check "utilization-$level-$revision" make --no-print-directory REVISION="$revision" \
      "check-utilization-$level"
  done
  check "flat-timing-$revision" make --no-print-directory REVISION="$revision" flat-timing
  check "flat-ir-$revision" make --no-print-directory REVISION="$revision" flat-ir
  check "handoff-$revision" make --no-print-directory "handoff-$revision"
done
check scan-test make --no-print-directory check-scan-test
check utilization-test make --no-print-directory check-utilization-test
check flat-timing-test make --no-print-directory flat-timing-test
check flat-ir-test make --no-print-directory flat-ir-test
if [[ " $revisions " == *" final "* ]]; then
  check revision make --no-print-directory check-revision
  check revision-test make --no-print-directory check-revision-test
fi

expected="reset-x scan-test utilization-test flat-timing-test flat-ir-test"
for revision in $revisions; do
  for level in lrc_lane lrc_tracker lrc_scrub; do
    expected+=" build-$level-$revision signoff-$level-$revision scan-$level-$revision"
    expected+=" utilization-$level-$revision"
  done
  expected+=" views-lrc_lane-$revision views-lrc_tracker-$revision flat-timing-$revision flat-ir-$revision"
  expected+=" handoff-$revision"
done
if [[ " $revisions " == *" final "* ]]; then
  expected+=" final-rtl final-src revision revision-test"
fi
passed=0
failed=0
for name in $expected; do
  if grep -q '^PASS' "$work/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed or not run: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
