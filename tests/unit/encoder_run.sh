#!/bin/sh
# Encoder group: lint and unit testbench in Verilator
set -e
cd "$(dirname "$0")/../.."
out=build/encoder/verilator
mkdir -p "$out"

echo "lint: utx_encoder"
verilator --lint-only -Wall --top-module utx_encoder -f tests/unit/encoder_rtl.f

echo "build: encoder_tb"
verilator --binary --timing --assert --top-module encoder_tb -f tests/unit/encoder.f \
    --Mdir "$out" -j 4 -o encoder_tb > "$out/build.log"

echo "run: encoder_tb"
"$out/encoder_tb" "+verilator+seed+${SEED:-1}"
