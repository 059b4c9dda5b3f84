#!/bin/sh
# Build the reference model's self-test and check it against tests/cases.
set -e
cd "$(dirname "$0")/.."
out=${MODEL_SELFTEST_OUT:-build/model_selftest}
mkdir -p "$out"
echo "building the model self-test in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gfp_ref_selftest \
  -Mdir "$out/obj" model/gfp_ref_pkg.sv model/gfp_ref_selftest.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}
echo "running the known-answer cases"
"$out/obj/Vgfp_ref_selftest" +cases="${1:-tests/cases}"
