#!/usr/bin/env bash
# One trial of a level's clock tree at placement: flow/cts.tcl up to its late
# enables (tree, leaf sizing, SRAM root), with a variant of the level's tree
# script, writing TRIAL_DIR/DESIGN/tree.odb and cts_report.txt, then the tree's
# levels (tree_levels.tcl) into TRIAL_DIR/levels.txt.
#   scripts/clock_trials/run_trial.sh DESIGN TREE_SCRIPT TRIAL_DIR [THREADS]
# The level's scan.odb is taken from build/DESIGN. Run from the project root.
set -euo pipefail
design=$1 tree_script=$(realpath "$2") trial=$3 threads=${4:-2}
mkdir -p "$trial/$design"
test -f "build/$design/scan.odb" || { echo "FAIL no build/$design/scan.odb"; exit 1; }
ln -sfn "$(realpath build/$design/scan.odb)" "$trial/$design/scan.odb"
marker='# Late enables are found'
grep -q "^$marker" flow/cts.tcl || { echo "FAIL flow/cts.tcl has no line '$marker'"; exit 1; }
grep -q '^source flow/cts_tree_' flow/cts.tcl || { echo "FAIL flow/cts.tcl sources no tree script"; exit 1; }
sed -e "/^$marker/,\$d" -e "s|^source flow/cts_tree_.*|source $tree_script|" flow/cts.tcl > "$trial/trial.tcl"
printf 'write_db $build/tree.odb\n' >> "$trial/trial.tcl"
env DESIGN="$design" PLATFORM_DIR="$FLOW_HOME/platforms/asap7" BUILD_ROOT="$trial" FLOW_THREADS="$threads" \
  openroad -no_init -exit "$trial/trial.tcl" > "$trial/trial.log" 2>&1
test -f "$trial/$design/tree.odb" || { echo "FAIL the trial wrote no tree.odb, see $trial/trial.log"; exit 1; }
env TREE_DB="$trial/$design/tree.odb" DESIGN="$design" PLATFORM_DIR="$FLOW_HOME/platforms/asap7" BUILD_ROOT="$trial" \
  FLOW_THREADS="$threads" openroad -no_init -exit scripts/clock_trials/tree_levels.tcl > "$trial/levels.log" 2>&1
grep -E '^(LEVEL|SUMMARY)' "$trial/levels.log" > "$trial/levels.txt" || { echo "FAIL no levels in $trial/levels.log"; exit 1; }
cat "$trial/$design/cts_report.txt" "$trial/levels.txt"
