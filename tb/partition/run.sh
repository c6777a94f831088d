#!/bin/sh
# Partition testbench: build with Verilator and run, optionally with a seed.
set -e
cd "$(dirname "$0")/../.."
out=build/rtl_partition/bench
mkdir -p $out

verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 +define+STACK_WRITE_PROBE \
  --top-module cpfc_partition_tb -Mdir $out -o partition_tb \
  rtl/cpfc_pkg.sv rtl/cpfc_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v \
  rtl/cpfc_sram_sp256x64.sv rtl/cpfc_sram_2p64x64.sv \
  rtl/cpfc_core_decode.sv rtl/cpfc_core_alu.sv rtl/cpfc_core_compare.sv rtl/cpfc_core_muldiv.sv \
  rtl/cpfc_core_load_align.sv rtl/cpfc_core_regfile.sv rtl/cpfc_core.sv \
  rtl/cpfc_partition_job_queue.sv rtl/cpfc_partition.sv \
  tb/partition/cpfc_partition_asm.sv tb/partition/cpfc_partition_model.sv tb/partition/cpfc_partition_tb.sv

$out/partition_tb +seed=${1:-1} | grep -v -e '^batch' -e '^- ' | tee $out/run.log
tail -n 1 $out/run.log | grep -qx 'BENCH PASS'
