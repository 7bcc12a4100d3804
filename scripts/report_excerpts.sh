#!/bin/sh
# Cuts the short report excerpts that runs/excerpts keeps from a built and signed-off build folder:
# the worst setup and hold paths of each level's sign-off, the top's slew list, the flat clock record
# at SS and FF, flat timing of the functional mode and the hand-off clock report.
# Usage: scripts/report_excerpts.sh BUILD_DIR LOG RUN_NAME OUT_DIR
#   BUILD_DIR  the build folder (build/ of the checkout that ran `make signoff` and `make handoff`)
#   LOG        the output of that `make signoff`, for the flat timing tables
#   RUN_NAME   the run's name, the prefix of every file written
# Each file starts with one line naming the report it was cut from. A missing report fails the script.
set -eu
build=$1; log=$2; run=$3; out=$4
mkdir -p "$out"
first_path() { # the first path of an OpenSTA report, up to and including its slack line
  test -s "$1"
  awk '/^Startpoint/ {n++} n == 1 {print} n == 1 && /slack/ {exit}' "$1"
}
cut_one() { # cut_one FILE NAME COMMAND...
  file=$1; name=$2; shift 2
  test -s "$file" || { echo "report_excerpts: $file is missing or empty" >&2; exit 1; }
  { echo "# cut by scripts/report_excerpts.sh from $(echo "$file" | sed "s|^$build/|build/|") of run $run"; "$@" "$file"; } > "$out/$run-$name.txt"
}
head30() { head -n 30 "$1"; }
for level in dpa_top dpa_partition; do
  short=$(echo $level | sed 's/dpa_//')
  cut_one "$build/signoff/$level/timing/func/SS/setup.rpt" "$short-setup-ss" first_path
  cut_one "$build/signoff/$level/timing/func/SS/hold.rpt" "$short-hold-ss" first_path
  cut_one "$build/signoff/$level/timing/func/FF/hold.rpt" "$short-hold-ff" first_path
done
cut_one "$build/signoff/dpa_top/timing/func/SS/max_slew.rpt" top-slew-ss head30
cut_one "$build/flat/clock_record_slow.txt" clock-record-ss cat
cut_one "$build/flat/clock_record_fast.txt" clock-record-ff cat
cut_one "$build/handoff/clock_report.txt" handoff-clock-report cat
for corner in slow fast; do
  grep -qE "^flat func +$corner " "$log" || { echo "report_excerpts: no flat func $corner table in $log" >&2; exit 1; }
  code=$(case $corner in slow) echo ss;; fast) echo ff;; esac)
  { echo "# cut by scripts/report_excerpts.sh from the flat timing table (func, $corner) in the log of run $run"
    grep -E "^flat func +$corner |^FLAT TIMING .* func $corner" "$log"; } > "$out/$run-flat-func-$code.txt"
done
echo "report_excerpts: $(ls "$out" | grep -c "^$run-") files for run $run in $out"
