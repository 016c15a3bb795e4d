#!/bin/sh
set -u

if [ $# -lt 2 ]; then
  echo "usage: tb/reset_edge.sh RTL_FOLDER OUTPUT_FOLDER [PLUSARG ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rtl=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" || exit 1
out=$(cd "$2" && pwd) || exit 1
shift 2
rm -f "$out/reset_edge.vvp" "$out/build.log" "$out/run.log"

# BUILD
if ! iverilog -g2012 -s reset_edge_tb -o "$out/reset_edge.vvp" \
  "$root/tb/reset_edge_tb.sv" \
  "$root/tb/models/fakeram7_256x32.sv" \
  "$rtl"/*.sv \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/build.log" 2>&1; then
  grep -v ": sorry: " "$out/build.log" | tail -n 20
  echo "RESET EDGE FAIL: build, see $out/build.log"
  exit 1
fi

# RUN
vvp -n "$out/reset_edge.vvp" "$@" > "$out/run.log" 2>&1
grep '^PASS \|^FAIL \|ERROR\|differed\|checked\|failed$' "$out/run.log" | head -n 100
last=$(tail -n 1 "$out/run.log")
if [ "$last" = "RESET EDGE PASS" ]; then
  echo "RESET EDGE PASS"
  exit 0
fi
echo "RESET EDGE FAIL: see $out/run.log"
exit 1
