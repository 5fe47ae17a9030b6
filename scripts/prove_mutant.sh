#!/usr/bin/env bash
# Equivalence proof of one mutant of the RTL against the RTL, on the scope that the case names.
#   scripts/prove_mutant.sh CASE OUT
# CASE is a patch in tests/cases/mutant_proofs/ (without .patch), applied to a copy of rtl/ in OUT/CASE.
# The two designs start from all zeros and share every input, clocks included, which clk2fflogic turns into
# data, so that clock gates and asynchronous resets keep their behaviour. An unknown value of either design
# becomes a free input of that design alone. States that no input sequence reaches from zeros are not
# explored, as in the mutants check's proofs. The SRAM macros are cut out: their
# pins become outputs that are compared, and their read data inputs that both designs share
# (tests/cases/mutant_proofs/models.v). ABC proves the miter of the outputs. PASS: the mutant changes no compared output under any inputs. FAIL: a counterexample, an
# undecided proof, a time-out or an error.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "FAIL: $*"; echo "prove_mutant: FAIL"; exit 1; }

[ $# -eq 2 ] || fail "usage: scripts/prove_mutant.sh CASE OUT"
case_name=$1
out=$2/$case_name
cases=tests/cases/mutant_proofs
patch_file=$cases/$case_name.patch
[ -f "$patch_file" ] || fail "no case $patch_file"
# time limit of each ABC step
limit=${PROOF_SECONDS:-1800}
# FREE_TEST_MODE=1 leaves test_mode free in a scope that holds it at 0
chparam=""
if [ "${FREE_TEST_MODE:-0}" = 1 ]; then
  chparam="-chparam HOLD_TEST_MODE 0"
fi

# scope of each case: the wrapper, its top and the RTL files it needs
case $case_name in
  capture_*)
    top=proof_chain
    wrapper=$cases/chain.v
    files="rtl/zs_clock_gate.v rtl/zs_sram_1p256x48.v rtl/zs_capture.v rtl/zs_pedestal.v rtl/zs_fir.v"
    ;;
  pool_*)
    top=proof_pool
    wrapper=$cases/pool.v
    files="rtl/zs_sram_2p512x16.v rtl/zs_readout.v"
    ;;
  *)
    fail "no scope for case $case_name"
    ;;
esac
for tool in yosys yosys-abc timeout patch; do
  command -v $tool >/dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out/gate"
cp -r rtl "$out/gate/"
patch -s -p1 -d "$out/gate" < "$patch_file" || fail "$patch_file does not apply"
if cmp -s <(cat $files) <(cd "$out/gate" && cat $files); then
  fail "$patch_file changes none of the scope's files"
fi

read_design() {
  local root=$1 name=$2 list=""
  for file in $files; do
    list="$list $root/$file"
  done
  cat <<YS
read_verilog -sv -DSYNTHESIS $cases/models.v $list $wrapper
hierarchy -check -top $top $chparam
proc
chformal -remove
flatten
rename $top $name
expose -evert $name/t:RM_IHPSG13_1P_256x48_c2_bm_bist $name/t:proof_*
memory_map
opt_clean
techmap
opt -fast
setundef -anyseq
design -stash $name
YS
}

{
  read_design . gold
  read_design "$out/gate" gate
  cat <<YS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
setundef -init -zero
clk2fflogic
setundef -init -zero
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $out/miter.map $out/miter.aig
YS
} > "$out/miter.ys"
yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1 || fail "yosys could not build the miter (see $out/miter.log)"
cells=$(grep -E -m1 "^ +[0-9]+ cells$" "$out/miter.log" | tr -s " ") || fail "no statistics in $out/miter.log"
# one output, the trigger, which the map leaves out where it is a constant
[ "$(head -c 64 "$out/miter.aig" | head -1 | cut -d' ' -f5)" = 1 ] || fail "the miter's AIG has not one output ($out/miter.aig)"
outputs=$(grep "^output" "$out/miter.map" || true)
[ -z "$outputs" ] || [ "$outputs" = "output 0 0 trigger" ] || fail "the miter's output is not its trigger ($out/miter.map)"

# signal correspondence merges the registers that the two designs share, and property-directed
# reachability proves the trigger constant or finds the frame where it rises
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; write_aiger $out/reduced.aig" \
  > "$out/abc_reduce.log" 2>&1 || fail "abc ended with status $? (time-out $limit s, see $out/abc_reduce.log)"
[ "$(grep -Ec "i/o = +[0-9]+/ +1 +lat" "$out/abc_reduce.log")" = 2 ] \
  || fail "the miter's AIG is not one trigger output before and after reduction (see $out/abc_reduce.log)"
latches=$(grep -E "i/o = " "$out/abc_reduce.log" | tail -1 | sed -E 's/.*lat = +([0-9]+).*/\1/')

# pdr gives no verdict on a network without registers, so then it runs on the miter as built
proved=$out/reduced.aig
if [ "$latches" = 0 ]; then
  proved=$out/miter.aig
fi
timeout "$limit" yosys-abc -c "read_aiger $proved; strash; pdr" > "$out/abc.log" 2>&1 \
  || fail "abc ended with status $? (time-out $limit s, see $out/abc.log)"
echo "$case_name: scope $top,$cells in the miter, $latches registers after reduction, pdr $(grep -E -o "Time = +[0-9.]+ sec" "$out/abc.log" | tail -1)"
if grep -q "^Property proved" "$out/abc.log"; then
  echo "prove_mutant: PASS ($case_name changes no compared output)"
elif grep -q "was asserted in frame" "$out/abc.log"; then
  fail "$case_name changes an output: $(grep -o "was asserted in frame [0-9]*" "$out/abc.log")"
else
  fail "undecided (see $out/abc.log)"
fi
