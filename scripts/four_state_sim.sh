#!/bin/sh
set -u

fail() {
  echo "FAIL four_state_sim: $1"
  exit 1
}

[ $# -ge 1 ] || fail "usage: four_state_sim.sh WORK [PATCH]"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
fix=${2:-}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# RTL COPY
# A patch, such as a planted fault, is applied to the copy and never to rtl/.
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl" || fail "cannot copy rtl/"
if [ -n "$fix" ]; then
  patch -s -d "$work" -p1 < "$fix" || fail "patch $fix does not apply"
fi
sources=$(cd "$root" && python3 -c "import json; print(*json.load(open('design.json'))['files'])" | sed "s|rtl/|$work/rtl/|g") \
  || fail "cannot read design.json"

# MODELS
cells="$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v $pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams=""
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams="$srams $pdk/sg13g2_sram/verilog/$name.v"
done
for file in $sources $cells $srams; do
  [ -f "$file" ] || fail "$file not found"
done

# SIMULATION
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "$root/tb/four_state/four_state_tb.sv" $sources $cells $srams \
  > "$work/iverilog.log" 2>&1 || fail "iverilog failed, see $work/iverilog.log"
timeout 600 vvp -n "$work/four_state.vvp" > "$work/vvp.log" 2>&1 || fail "vvp failed or timed out, see $work/vvp.log"

# RESULT
grep '^four_state:' "$work/vvp.log"
summary=$(grep -E '^four_state: [0-9]+ samples' "$work/vvp.log") || fail "no summary in $work/vvp.log"
samples=$(echo "$summary" | awk '{print $2}')
unknown=$(echo "$summary" | awk '{print $4}')
[ "$samples" -gt 0 ] || fail "no samples taken"
if [ "$unknown" -ne 0 ]; then
  fail "$unknown of $samples samples have an unknown control output"
fi
echo "PASS four_state_sim: $samples samples after reset in functional and test mode, no unknown control output"
