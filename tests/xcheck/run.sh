#!/bin/sh
set -eu
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/xcheck"
mkdir -p "$out"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(ls "$root"/rtl/*.sv)

# assertions and specify blocks are outside what Icarus supports
iverilog -g2012 -gno-assertions -gno-specify -o "$out/xcheck.vvp" -s sfe_xcheck_tb \
  $rtl "$root/tests/xcheck/fakeram_256x128.v" "$cells" "$root/tests/xcheck/sfe_xcheck_tb.sv"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
