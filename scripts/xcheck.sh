#!/bin/sh
# Four-state Icarus simulation of mce_top; pass only on a final "XCHECK PASS"
# Extra arguments go to the simulation (+no_sync leaves the dividers unaligned, which must fail).
cd "$(dirname "$0")/.." || exit 1
out=build/bench/xcheck
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
mkdir -p "$out" || exit 1

iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s xcheck_tb \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  rtl/mce_pkg.sv rtl/lib/*.sv rtl/models/fakeregfile_128x64.sv rtl/channel/*.sv rtl/top/*.sv \
  tb/xcheck_tb.sv > "$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: iverilog exited with $status"
  exit 1
fi

timeout 600 vvp -n "$out/xcheck.vvp" "$@" > "$out/xcheck.log" 2>&1
status=$?
cat "$out/xcheck.log"
if [ $status -ne 0 ] || ! grep -qx "XCHECK PASS" "$out/xcheck.log" || grep -q "XCHECK FAIL" "$out/xcheck.log"; then
  echo "XCHECK FAIL (vvp exit status $status)"
  exit 1
fi
