#!/usr/bin/env bash
# Run from the project root with EQUIV_DIR, EQUIV_NETLIST, EQUIV_TOP,
# EQUIV_PARAMS, EQUIV_SOURCES, EQUIV_LIBS and EQUIV_HINTS set by the caller.
set -euo pipefail

project=$(pwd -P)
tools=$(cd "$(dirname "$0")" && pwd -P)

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$EQUIV_DIR"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"

# INPUTS
for lib in $EQUIV_LIBS; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
done
cp "$EQUIV_NETLIST" "$work/in/net.v"
cp -r "$EQUIV_HINTS" "$work/in/stages"

# REFERENCE
# The RTL ties scan_out low, and the layout's copy has no scan outputs.
parameters=()
for setting in $EQUIV_PARAMS; do parameters+=(-G "$setting"); done
libraries=()
for lib in "$work"/in/lib/*.lib; do libraries+=(--lib "$lib"); done
sources=()
for source in $EQUIV_SOURCES; do sources+=("$project/$source"); done
gatesyn ref --top "$EQUIV_TOP" "${parameters[@]}" "${libraries[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# PROOF
# The job takes its thread count from EQUIV_THREADS (8 when unset). Only exit 0
# is a pass: 1 is a difference and 2 no answer.
sed "s/^threads: .*/threads: ${EQUIV_THREADS:-8}/" "$tools/equiv.yaml" > "$work/in/job.yaml"
grep -qx "threads: ${EQUIV_THREADS:-8}" "$work/in/job.yaml" || { echo "equiv.yaml has no threads line"; exit 1; }
cd "$work"
status=0
eqcheck --config in/job.yaml > "$work/eqcheck.out" 2>&1 || status=$?
tail -15 "$work/eqcheck.out"
exit $status
