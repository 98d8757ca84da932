#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_cases.sh    Elaboration of each buffer depth, accepted or refused
# ----------------------------------------------------------------------

set -u

out=${1:?usage: run_cases.sh OUT_DIR}
mkdir -p "$out"
status=0

# Depth, and whether elaboration must succeed
for depth_case in "512 accept" "1024 accept" "256 refuse" "768 refuse"; do
  read -r depth want <<< "$depth_case"
  sed "s/localparam int EB_DEPTH = 512;/localparam int EB_DEPTH = $depth;/" rtl/fxr_pkg.sv > "$out/fxr_pkg_$depth.sv"
  if ! grep -q "EB_DEPTH = $depth;" "$out/fxr_pkg_$depth.sv"; then
    echo "MISS  depth $depth: the package line was not found"
    status=1
    continue
  fi
  sources=$(ls rtl/*.sv | grep -v '^rtl/fxr_pkg.sv$' | grep -v 'fxr_top\|fxr_deskew\|fxr_align\|fxr_ring\|fxr_sync\|fxr_reset_sync')
  if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module fxr_recon \
       "$out/fxr_pkg_$depth.sv" $sources tests/models/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv \
       > "$out/depth_$depth.log" 2>&1; then
    result=accept
  else
    result=refuse
  fi
  if [ "$result" = "$want" ]; then
    echo "ok    depth $depth: $result"
  else
    echo "MISS  depth $depth: $result, expected $want"
    status=1
  fi
done

exit $status
