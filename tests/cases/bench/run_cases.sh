#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_cases.sh    Testbench runs that must refuse a wrong model
# ----------------------------------------------------------------------

set -u

out=${1:?usage: run_cases.sh OUT_DIR [CASE.patch ...]}
shift
mkdir -p "$out"
root=$(pwd)
status=0

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/bench/*.patch)
fi

# A case NAME.RUN.patch changes the model or the testbench, and run RUN
# must then fail with a mismatch
for patch_file in "${cases[@]}"; do
  name=$(basename "$patch_file" .patch)
  run=${name##*.}
  case_dir="$out/$name"
  rm -rf "$case_dir"
  mkdir -p "$case_dir/src"
  cp -rp tb model "$case_dir/src/"

  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
         -d "$case_dir/src" -i "$root/$patch_file" > "$case_dir/patch.log" 2>&1; then
    echo "MISS  $name: the patch does not apply"
    status=1
    continue
  fi

  {
    echo rtl/fxr_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/fxr_pkg.sv$'
    echo sim/fakeregfile_128x64.sv
    echo tests/models/ICGx1_ASAP7_75t_L.sv
    echo "$case_dir/src/model/fxr_model_pkg.sv"
    echo "$case_dir/src/tb/fxr_tb_pkg.sv"
    echo "$case_dir/src/tb/fxr_demapper.sv"
    echo "$case_dir/src/tb/fxr_ring_master.sv"
    echo "$case_dir/src/tb/fxr_scoreboard.sv"
    echo "$case_dir/src/tb/fxr_tb.sv"
  } > "$case_dir/bench.f"

  if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top fxr_tb \
         -f "$case_dir/bench.f" -Mdir "$case_dir/obj" > "$case_dir/build.log" 2>&1; then
    echo "MISS  $name: the bench does not build"
    status=1
    continue
  fi

  log="$case_dir/run.log"
  "$case_dir/obj/Vfxr_tb" +test="$run" +period_ns=1.06667 > "$log" 2>&1
  if grep -q '^BENCH FAIL' "$log" && grep -q '^MISMATCH' "$log"; then
    echo "ok    $name refused: $(grep -m 1 '^MISMATCH' "$log")"
  elif grep -q '^BENCH PASS' "$log"; then
    echo "MISS  $name passed"
    status=1
  else
    echo "MISS  $name did not finish"
    status=1
  fi
done

exit $status
