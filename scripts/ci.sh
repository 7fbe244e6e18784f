#!/usr/bin/env bash
set -u

# SET BY MAKE CI
: "${MAKE:?}" "${PLACED:?}" "${ECO_DESIGN:?}" "${BDM3_COPY:?}" "${BDM3_DESIGN:?}" "${UNIT_JOBS:?}"
: "${ECO5_COPY:?}" "${ECO5_DESIGN:?}" "${ECO5_G900_DESIGN:?}"

log_dir=build/ci
checks="flow-ci early equiv floorplan-check scan-sim-placed function eco-src eco-function eco-slicer-mutants
        unit bench-sim fourstate model-check g900-flow-ci g900-early g900-equiv g900-floorplan-check
        bdm3-design bdm3-bench bdm3-flow-ci bdm3-early bdm3-equiv bdm3-floorplan-check
        eco5-design eco5-bench e5g-flow-ci e5g-early e5g-equiv e5g-floorplan-check eco5-unit eco5-model-check
        eco5-fourstate"

[ -x /usr/bin/time ] || { echo "make ci needs /usr/bin/time (Debian package time)"; exit 1; }
rm -rf "$log_dir"
mkdir -p "$log_dir"
: > "$log_dir/results"

# ONE CHECK
# Each check writes its own log, which is printed whole when the check ends, so
# that the logs of checks running side by side never mix.
check() {
  local name=$1 status seconds kilobytes verdict
  shift
  /usr/bin/time -f '%e %M' -o "$log_dir/$name.time" \
    $MAKE --no-print-directory "$@" "$name" > "$log_dir/$name.log" 2>&1
  status=$?
  read -r seconds kilobytes < <(tail -n 1 "$log_dir/$name.time" 2> /dev/null)
  seconds=${seconds:--}
  kilobytes=${kilobytes:-0}
  if [ $status -eq 0 ]; then verdict=pass; else verdict=FAIL; fi
  {
    flock 9
    echo "== $name: $verdict in $seconds s, largest process $((kilobytes / 1024)) MB, log $log_dir/$name.log"
    cat "$log_dir/$name.log"
    echo
    printf '%-20s %-8s %8s %10s\n' "$name" "$verdict" "$seconds" "$((kilobytes / 1024))" >> "$log_dir/results"
  } 9> "$log_dir/print.lock"
  return $status
}

not_run() {
  {
    flock 9
    echo "== $1: FAIL, not run because $2 failed"
    printf '%-20s %-8s %8s %10s\n' "$1" "not run" "-" "-" >> "$log_dir/results"
  } 9> "$log_dir/print.lock"
}

# STREAMS
# The layout stream is the longest: the flow to placement, then the early
# sign-off beside the other checks of the placed layout. They read the layout
# that flow-ci made, and -o keeps their make calls from judging its stages
# again, which separate make calls running at once would race on.
layout() {
  if check flow-ci; then
    check early -o "$PLACED" &
    { check equiv -o "$PLACED"; check floorplan-check -o "$PLACED"; check scan-sim-placed -o "$PLACED"; } &
    wait
  else
    for name in early equiv floorplan-check scan-sim-placed; do not_run $name flow-ci; done
  fi
}

# The 900 MHz grade is laid out from the patched copy that eco-src made, to
# placement, and its early sign-off runs beside the equivalence proof and the
# floorplan check of that layout. G900_HOLD_PLACED keeps their make calls from
# judging its stages again.
layout_900() {
  if [ "$eco_copy" != made ]; then
    for name in g900-flow-ci g900-early g900-equiv g900-floorplan-check; do not_run $name eco-src; done
  elif check g900-flow-ci -o "$ECO_DESIGN"; then
    check g900-early -o "$ECO_DESIGN" G900_HOLD_PLACED=1 &
    { check g900-equiv -o "$ECO_DESIGN" G900_HOLD_PLACED=1; check g900-floorplan-check -o "$ECO_DESIGN" G900_HOLD_PLACED=1; } &
    wait
  else
    for name in g900-early g900-equiv g900-floorplan-check; do not_run $name g900-flow-ci; done
  fi
}

# The three-lane derivative's copy and stimulus are made once from the third
# lane repair's copy. Its bench's short runs then go beside its layout to
# placement, whose early sign-off runs beside the equivalence proof and the
# floorplan check. BDM3_HOLD_PLACED and BDM3_HOLD_LAYOUT keep their make calls
# from judging its stages again.
derivative() {
  local copy=(-o "$ECO5_COPY" -o "$BDM3_COPY" -o "$BDM3_DESIGN")
  if [ "$eco5_copy" != made ]; then
    for name in bdm3-design bdm3-bench bdm3-flow-ci bdm3-early bdm3-equiv bdm3-floorplan-check; do not_run $name eco5-design; done
    return
  fi
  if ! check bdm3-design -o "$ECO5_COPY"; then
    for name in bdm3-bench bdm3-flow-ci bdm3-early bdm3-equiv bdm3-floorplan-check; do not_run $name bdm3-design; done
    return
  fi
  check bdm3-bench "${copy[@]}" &
  if check bdm3-flow-ci "${copy[@]}"; then
    check bdm3-early "${copy[@]}" BDM3_HOLD_PLACED=1 &
    { check bdm3-equiv "${copy[@]}" BDM3_HOLD_PLACED=1; check bdm3-floorplan-check "${copy[@]}" BDM3_HOLD_LAYOUT=1; } &
  else
    for name in bdm3-early bdm3-equiv bdm3-floorplan-check; do not_run $name bdm3-flow-ci; done
  fi
  wait
}

# The fourth lane repair's copy, stimulus and design descriptions are made
# before the streams start. Its bench's short runs go beside its layout (the
# 900 MHz settings) to placement, whose early sign-off runs beside the
# equivalence proof and the floorplan check; its unit tests, model check and
# four-state run follow the bench. E5G_HOLD_PLACED keeps their make calls from judging its stages again.
repair() {
  local copy=(-o "$ECO5_COPY" -o "$ECO5_DESIGN" -o "$ECO5_G900_DESIGN")
  if [ "$eco5_copy" != made ]; then
    for name in eco5-bench e5g-flow-ci e5g-early e5g-equiv e5g-floorplan-check eco5-unit eco5-model-check eco5-fourstate; do
      not_run $name eco5-design
    done
    return
  fi
  { check eco5-bench "${copy[@]}"; check eco5-unit "${copy[@]}"; check eco5-model-check "${copy[@]}";
    check eco5-fourstate "${copy[@]}"; } &
  if check e5g-flow-ci "${copy[@]}"; then
    check e5g-early "${copy[@]}" E5G_HOLD_PLACED=1 &
    { check e5g-equiv "${copy[@]}" E5G_HOLD_PLACED=1; check e5g-floorplan-check "${copy[@]}" E5G_HOLD_PLACED=1; } &
  else
    for name in e5g-early e5g-equiv e5g-floorplan-check; do not_run $name e5g-flow-ci; done
  fi
  wait
}

# The patched copy's two checks read the copy that eco-src made, for the same
# reason. The mutant test of the slicer follows the simulations, which leave
# the most time before the layout stream ends.
eco_function() {
  if [ "$eco_copy" = made ]; then check eco-function -o "$ECO_DESIGN"; else not_run eco-function eco-src; fi
}

simulation() {
  check unit -j "$UNIT_JOBS" --output-sync=recurse --keep-going
  check bench-sim
  check fourstate
  check model-check
  if [ "$eco_copy" = made ]; then check eco-slicer-mutants -o "$ECO_DESIGN"; else not_run eco-slicer-mutants eco-src; fi
}

start=$(date +%s)
eco_copy=missing
eco5_copy=missing
check eco-src && eco_copy=made
check eco5-design -o "$ECO_DESIGN" && eco5_copy=made
layout &
layout_900 &
derivative &
repair &
check function &
eco_function &
simulation &
wait

# SUMMARY
# A check that left no result line counts as failed.
passed=0
failed=0
for name in $checks; do
  if grep -q "^$name  *pass " "$log_dir/results"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "== landing checks in $(( $(date +%s) - start )) s"
printf '%-20s %-8s %8s %10s\n' check result seconds "largest MB"
cat "$log_dir/results"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
