#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mutate=${MUTATE:-}
seeds=${SEEDS:-1 2 3}
out=build/own_checks/xprop${mutate:+_$mutate}
bench=tb/zs_core_xprop_tb.sv
design=${DESIGN:-design.json}

fail() {
  echo "FAIL: $*"
  echo "check_xprop: FAIL"
  exit 1
}

# inputs
case "$mutate" in
  "" | reset) ;;
  *) fail "unknown MUTATE=$mutate (reset)" ;;
esac
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
rtl=$("${PYTHON_EXE:-python3}" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "no RTL list in $design"
[ -n "$rtl" ] || fail "empty RTL list in $design"
for file in $rtl $bench $models; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# deliberate damage, in a copy of the RTL
if [ "$mutate" = reset ]; then
  mkdir -p "$out/rtl"
  cp $rtl "$out/rtl/"
  sed -i '/if (!apb_rst_n) begin/,/end else begin/{/pready_q <= 1.b0;/d}' "$out/rtl/zs_apb.v"
  apb=$(for file in $rtl; do [ "$(basename "$file")" = zs_apb.v ] && echo "$file"; done)
  [ "$(diff "$apb" "$out/rtl/zs_apb.v" | grep -c '^<')" = 1 ] || fail "the reset of pready_q was not found"
  rtl=$(for file in $rtl; do echo "$out/rtl/$(basename "$file")"; done)
  echo "mutate: pready_q of zs_apb has no reset in $out/rtl"
fi

echo "read: $(echo $rtl | wc -w) RTL files from $design, $bench"
echo "read: SRAM and clock gate models of the kit in $sram and $cells"

# build
# The kit's cell models carry timing checks that Icarus cannot parse, so specify blocks are left out.
iverilog -g2012 -gno-specify -DFUNCTIONAL -s zs_core_xprop_tb -o "$out/xprop.vvp" $bench $rtl $models \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "Icarus build, see $out/compile.log"; }

# runs
status=0
for seed in $seeds; do
  log=$out/seed$seed.log
  timeout 600 vvp -n "$out/xprop.vvp" +seed=$seed > "$log" 2>&1
  code=$?
  grep -E "^(xprop:|FAIL)" "$log" | sed "s/^/seed $seed: /"
  verdict=$(grep -E "^XPROP (PASS|FAIL)" "$log" | tail -1)
  if [ $code -ne 0 ] || [ "$verdict" != "XPROP PASS" ]; then
    echo "FAIL: seed $seed: ${verdict:-no verdict, exit $code}, see $log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "check_xprop: FAIL"
  exit 1
fi
echo "check_xprop: PASS, link_valid, cal_out_valid, pready and pslverr known after every reset in $(echo $seeds | wc -w) runs"
