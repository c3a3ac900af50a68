#!/bin/sh
# Unit testbench of the tags-and-posting group; extra arguments go to the simulation (+seed=N, +break=NAME)
cd "$(dirname "$0")/../.." || exit 1
out=build/tags_post
mkdir -p $out
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_tags_post -Mdir $out/obj tests/tags_post/tb_tags_post.sv rtl/nqe_validate.sv rtl/nqe_tags.sv rtl/nqe_completion_in.sv rtl/nqe_post.sv rtl/nqe_axi_write.sv rtl/nqe_sram_tag_table.sv rtl/nqe_sram_tag_context.sv rtl/nqe_sram_staging.sv rtl/nqe_clock_gate.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv > $out/build.log 2>&1; then
  tail -20 $out/build.log
  echo "FAIL tags_post: build failed, see $out/build.log"
  exit 1
fi
$out/obj/Vtb_tags_post "$@"
