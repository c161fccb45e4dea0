#!/bin/sh
set -u

[ $# -eq 1 ] || { echo "usage: reset_crossing.sh WORK"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || { echo "FAIL reset_crossing: cannot create $1"; exit 2; }
work=$(cd "$1" && pwd)
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
limit=${RESET_CROSSING_TIMEOUT:-300}

# 0 as expected, 1 a run with the wrong outcome, 2 a run that could not decide
status=0

# MODELS
# The bench goes ahead of the kit's cell models, whose `timescale of 10 ps would otherwise
# round the capture model's delays away.
cells="$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v $pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams=""
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams="$srams $pdk/sg13g2_sram/verilog/$name.v"
done
bench="$root/tb/tia_ahb_master.sv $root/tb/tia_reset_cross_tb.sv"
files=$(cd "$root" && python3 -c "import json; print(*json.load(open('design.json'))['files'])") || {
  echo "FAIL reset_crossing: cannot read design.json"; exit 2; }
printf '+timescale+1ns/1ps\n' > "$work/timescale.cf"

# main must pass every run. Release 1.1's bridge must fail E3 and E2, and release 1.2's table
# write strobes and a commit one edge early or late must fail TABLE.
for tree in main release_1.1 release_1.2 early late; do
  dir=$work/$tree
  case $tree in
    main)
      name="main"; want=PASS; runs="E3 E2 TABLE"; fault="" ;;
    release_1.1)
      name="release 1.1 bridge"; want=FAIL; runs="E3 E2"; fault=$root/tests/faults/release_11_bridge.patch ;;
    release_1.2)
      name="release 1.2 table writes"; want=FAIL; runs="TABLE"; fault=$root/tests/faults/release_12_table_write.patch ;;
    early|late)
      name="table commit $tree"; want=FAIL; runs="TABLE"; fault=$root/tests/faults/table_commit_$tree.patch ;;
  esac

  # RTL COPY
  rm -rf "$dir"
  mkdir -p "$dir"
  built=yes
  cp -r "$root/rtl" "$dir/rtl" || built="cannot copy rtl/"
  if [ "$built" = yes ] && [ "$tree" != main ]; then
    if [ ! -f "$fault" ]; then
      built="$fault not found"
    elif ! patch -s -d "$dir" -p1 < "$fault" > "$dir/patch.log" 2>&1; then
      built="$fault does not apply, see $dir/patch.log"
    fi
  fi

  # COMPILE
  sources=$(echo "$files" | tr ' ' '\n' | sed "s|^rtl/|$dir/rtl/|")
  if [ "$built" = yes ]; then
    for file in $sources $bench $cells $srams; do
      [ -f "$file" ] || { built="$file not found"; break; }
    done
  fi
  if [ "$built" = yes ]; then
    iverilog -g2012 -c "$work/timescale.cf" -o "$dir/tia_reset_cross.vvp" -s tia_reset_cross_tb $sources $bench $cells $srams \
      > "$dir/iverilog.log" 2>&1 || built="iverilog failed, see $dir/iverilog.log"
  fi

  # RUNS
  for run in $runs; do
    if [ "$built" != yes ]; then
      echo "FAIL $run $name: $built"
      status=2
      continue
    fi
    log=$dir/$run.log
    timeout "$limit" vvp -n "$dir/tia_reset_cross.vvp" +run=$run > "$log" 2>&1
    code=$?
    verdict=$(grep "^VERDICT $run " "$log" | tail -1)
    text=${verdict#VERDICT $run *: }
    if [ "$code" -eq 124 ]; then
      echo "FAIL $run $name: timed out after $limit s, see $log"
      status=2
    elif [ "$code" -ne 0 ]; then
      echo "FAIL $run $name: vvp ended with status $code, see $log"
      status=2
    elif [ -z "$verdict" ]; then
      echo "FAIL $run $name: no verdict line, see $log"
      status=2
    else
      case "$verdict" in
        "VERDICT $run $want: "*)
          if [ "$want" = PASS ]; then
            echo "pass $run $name: $text"
          else
            echo "caught $run $name: $text"
          fi ;;
        "VERDICT $run PASS: "*|"VERDICT $run FAIL: "*)
          echo "FAIL $run $name: expected $want, got ${verdict#VERDICT $run }, see $log"
          [ "$status" -eq 2 ] || status=1 ;;
        *)
          echo "FAIL $run $name: $text, see $log"
          status=2 ;;
      esac
    fi
  done
done

exit $status
