#!/bin/sh
set -u

[ $# -eq 1 ] || { echo "usage: eco_bench_fault.sh WORK"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || { echo "FAIL eco_bench_fault: cannot create $1"; exit 2; }
work=$(cd "$1" && pwd)
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
limit=${ECO_BENCH_FAULT_TIMEOUT:-300}
status=0

# SOURCES
# The SRAM models are those of the release's sign-off configuration, with tb/ taken from the tree.
settings=$(cd "$root" && python3 -c "
import json, os, tomllib
design = json.load(open('design.json'))
config = tomllib.load(open('signoff/tia_top_eco.toml', 'rb'))
models = [path for macro in config['macro'] for path in macro.get('model', [])]
print('rtl_files=\"%s\"' % ' '.join(design['files']))
print('bench_files=\"%s\"' % ' '.join(design['bench']['files']))
print('bench_top=%s' % design['bench']['top'])
print('timescale=%s' % design['bench']['timescale'])
print('models=\"%s\"' % ' '.join(os.path.expandvars(path) for path in dict.fromkeys(models)))
") || { echo "FAIL eco_bench_fault: cannot read design.json or signoff/tia_top_eco.toml"; exit 2; }
eval "$settings"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# TREE BUILD
# Sets built to yes, or to the reason why the tree has no bench.
build_tree() {
  dir=$work/$1
  shift
  built=yes
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$root/tb" "$dir/" || { built="cannot copy rtl/ and tb/"; return; }
  for patch in "$@"; do
    patch -s -p1 -d "$dir" < "$root/$patch" >> "$dir/patch.log" 2>&1 || { built="$patch does not apply, see $dir/patch.log"; return; }
  done

  sources=""
  for file in $rtl_files $cells $models $bench_files; do
    case "$file" in
      rtl/* | tb/*) file=$dir/$file ;;
    esac
    [ -f "$file" ] || { built="$file not found"; return; }
    sources="$sources $file"
  done

  # An outer make's jobserver is kept from the bench's own make, so that it builds with two jobs.
  MAKEFLAGS= timeout 1800 verilator --binary -j 2 --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module "$bench_top" --x-initial unique --x-assign unique -Mdir "$dir/obj" -o bench \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 $sources > "$dir/build.log" 2>&1 \
    || { built="verilator failed or timed out, see $dir/build.log"; return; }
  [ -x "$dir/obj/bench" ] || built="no bench program, see $dir/build.log"
}

# RUN
# Arguments: tree, release name, seed and the wanted outcome (pass or fail).
run_bench() {
  label="reset_fab_test release $2 seed $3"
  log=$work/$1/run_seed$3.log
  if [ "$built" != yes ]; then
    echo "FAIL $label: $built"
    status=1
    return
  fi

  # The seed draws the start state of every register that no reset clears.
  (cd "$root" && timeout "$limit" "$work/$1/obj/bench" +verilator+seed+$3 +verilator+rand+reset+2 +test=reset_fab_test) > "$log" 2>&1
  code=$?

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log")
  summary=$(grep -E '^checks [0-9]+, errors [0-9]+ ' "$log" | tail -1)
  kinds=$(grep -c '^reset_fab_test: ' "$log")
  checks=$(echo "$summary" | awk '{print $2}' | tr -d ,)
  errors=$(echo "$summary" | awk '{print $4}')
  trouble=""
  if [ "$code" -eq 124 ]; then
    trouble="timed out after $limit s"
  elif [ "$code" -ne 0 ]; then
    trouble="the bench ended with status $code"
  elif grep -qE '^%(Error|Fatal)' "$log"; then
    trouble=$(grep -m1 -E '^%(Error|Fatal)' "$log" | cut -c1-200)
  elif [ -z "$verdict" ]; then
    trouble="no verdict line"
  elif [ "$(echo "$verdict" | wc -l)" -ne 1 ]; then
    trouble="more than one verdict line"
  elif ! grep -q '^CHECK reset_fab_test:' "$log"; then
    trouble="the run reset_fab_test did not start ($verdict)"
  # one summary line for each of the six kinds of transfer
  elif [ "$kinds" -ne 6 ] || [ -z "$summary" ]; then
    trouble="the run did not reach its summary ($verdict)"
  fi

  if [ -n "$trouble" ]; then
    echo "FAIL $label: $trouble, see $log"
    status=1
  elif [ "$4" = pass ] && [ "$verdict" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
    echo "good $label: $verdict ($checks checks, $errors errors)"
  elif [ "$4" = fail ] && [ "$verdict" = "BENCH FAIL $errors errors" ] && [ "$errors" -gt 0 ]; then
    responses=$(sed -n 's/^reset_fab_test: .*, \([0-9]*\) ERROR, \([0-9]*\) stale, .*/\1 \2/p' "$log" \
      | awk '{error += $1; stale += $2} END {printf "%d ERROR responses, %d stale reads with OKAY", error, stale}')
    echo "caught $label: $verdict ($checks checks, $responses)"
  else
    echo "FAIL $label: $verdict where the run should $4 ($checks checks, $errors errors), see $log"
    status=1
  fi
}

# RELEASES
# ECO_BENCH_FAULT_SWAP=1 wants release 1.1 to fail and the release 1.0.1 bridge to pass, to see the check fail.
good=pass
bad=fail
if [ "${ECO_BENCH_FAULT_SWAP:-0}" = 1 ]; then
  good=fail
  bad=pass
fi

build_tree release_1.1 eco/rtl.patch eco/bench.patch
for seed in 1 2 3; do
  run_bench release_1.1 1.1 $seed $good
done

build_tree release_1.0.1 eco/bench.patch
run_bench release_1.0.1 "1.0.1 bridge" 1 $bad

exit $status
