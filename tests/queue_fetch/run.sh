#!/bin/sh
# Unit test of the queue and fetch group; an argument names a check to break on purpose
cd "$(dirname "$0")/../.." || exit 1
out=build/queue_fetch/sim
mkdir -p $out
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_queue_fetch -Mdir $out/obj rtl/nqe_doorbell.sv rtl/nqe_queue_pointers.sv rtl/nqe_arbiter.sv rtl/nqe_fetch.sv rtl/nqe_fetch_buffer.sv rtl/nqe_sram_fetch_buffer.sv rtl/nqe_clock_gate.sv models/fakeram7_64x256.sv models/ICGx2_ASAP7_75t_L.sv tests/queue_fetch/tb_queue_fetch.sv > $out/build.log 2>&1; then
  tail -20 $out/build.log
  echo "FAIL queue_fetch: build failed, see $out/build.log"
  exit 1
fi
$out/obj/Vtb_queue_fetch ${1:++break=$1}
