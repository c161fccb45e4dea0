#!/bin/sh
# Proves that rtl/tia_time_base.sv, or the time base file given as $2, counts as a plain binary
# counter (scripts/time_base_proof.sv), by k-induction in SymbiYosys with yices.
# Usage: scripts/time_base_proof.sh WORK [TIME_BASE_FILE]
# Prints PASS only for a proof; a failed or undecided proof, or a tool that cannot run, prints
# FAIL and exits 1.
work=${1:?usage: time_base_proof.sh WORK [TIME_BASE_FILE]}
root=$(cd "$(dirname "$0")/.." && pwd)
source_file=$(realpath "${2:-$root/rtl/tia_time_base.sv}")
command -v sby >/dev/null || { echo "FAIL time-base-proof: sby not found"; exit 1; }
[ -f "$source_file" ] || { echo "FAIL time-base-proof: $source_file not found"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
cat > "$work/time_base.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang tia_pkg.sv tia_time_base.sv time_base_proof.sv --top time_base_proof
prep -top time_base_proof

[files]
$root/rtl/tia_pkg.sv
tia_time_base.sv $source_file
$root/scripts/time_base_proof.sv
SBY
echo "input: $source_file"
(cd "$work" && timeout 600 sby -f time_base.sby) > "$work/sby.log" 2>&1
status=$?
grep -E 'summary|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //'
if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/sby.log"; then
    echo "PASS time-base-proof: the time base equals a 40-bit binary count in every cycle (k-induction)"
    exit 0
fi
echo "FAIL time-base-proof: no proof (sby status $status), see $work/sby.log"
exit 1
