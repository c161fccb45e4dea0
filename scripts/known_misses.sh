#!/bin/sh
set -u

[ $# -eq 1 ] || { echo "usage: known_misses.sh WORK"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || { echo "FAIL known_misses: cannot create $1"; exit 2; }
work=$(cd "$1" && pwd)
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
limit=${KNOWN_MISSES_TIMEOUT:-300}

# 0 every finding shown, 1 a finding not shown, 2 a run that could not decide
status=0

# MODELS
cells="$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v $pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams=""
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams="$srams $pdk/sg13g2_sram/verilog/$name.v"
done
bench="$root/tb/tia_ahb_master.sv $root/tb/tia_reset_miss_tb.sv"
files=$(cd "$root" && python3 -c "import json; print(*json.load(open('design.json'))['files'])") || {
  echo "FAIL known_misses: cannot read design.json"; exit 2; }
printf '+timescale+1ns/1ps\n' > "$work/timescale.cf"

for release in 1.0.1 1.1; do
  dir=$work/release_$release

  # RTL COPY
  # Release 1.1 is rtl/ with the ECO's patch, applied to the copy and never to rtl/.
  rm -rf "$dir"
  mkdir -p "$dir"
  built=yes
  cp -r "$root/rtl" "$dir/rtl" || built="cannot copy rtl/"
  if [ "$built" = yes ] && [ "$release" = 1.1 ]; then
    patch -s -d "$dir" -p1 < "$root/eco/rtl.patch" > "$dir/patch.log" 2>&1 || built="eco/rtl.patch does not apply, see $dir/patch.log"
  fi

  # COMPILE
  sources=$(echo "$files" | tr ' ' '\n' | sed "s|^rtl/|$dir/rtl/|")
  if [ "$built" = yes ]; then
    for file in $sources $cells $srams $bench; do
      [ -f "$file" ] || { built="$file not found"; break; }
    done
  fi
  if [ "$built" = yes ]; then
    iverilog -g2012 -c "$work/timescale.cf" -o "$dir/tia_reset_miss.vvp" -s tia_reset_miss_tb $sources $cells $srams $bench \
      > "$dir/iverilog.log" 2>&1 || built="iverilog failed, see $dir/iverilog.log"
  fi

  # RUNS
  for finding in E3 E2; do
    if [ "$built" != yes ]; then
      echo "FAIL $finding release $release: $built"
      status=2
      continue
    fi
    log=$dir/$finding.log
    timeout "$limit" vvp -n "$dir/tia_reset_miss.vvp" +run=$finding > "$log" 2>&1
    code=$?
    verdict=$(grep "^VERDICT $finding " "$log" | tail -1)
    text=${verdict#VERDICT $finding *: }
    if [ "$code" -eq 124 ]; then
      echo "FAIL $finding release $release: timed out after $limit s, see $log"
      status=2
    elif [ "$code" -ne 0 ]; then
      echo "FAIL $finding release $release: vvp ended with status $code, see $log"
      status=2
    elif [ -z "$verdict" ]; then
      echo "FAIL $finding release $release: no verdict line, see $log"
      status=2
    else
      case "$verdict" in
        "VERDICT $finding MISS: "*)
          echo "MISS $finding release $release: $text" ;;
        "VERDICT $finding NOT SHOWN: "*)
          echo "NOT SHOWN $finding release $release: $text"
          [ "$status" -eq 2 ] || status=1 ;;
        *)
          echo "FAIL $finding release $release: $text, see $log"
          status=2 ;;
      esac
    fi
  done
done

exit $status
