#!/bin/sh
# Unit test of tag allocation in nqe_tags: run.sh [RTL folder] [fault] [simulation arguments]
rtl=$(cd "${1:-$(dirname "$0")/../../rtl}" 2>/dev/null && pwd)
cd "$(dirname "$0")/../.." || exit 1
if [ -z "$rtl" ] || [ ! -f "$rtl/nqe_tags.sv" ]; then
  echo "FAIL tag_alloc: no nqe_tags.sv in ${1:-rtl}"
  exit 1
fi
fault=$2
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift

# Planted faults, each of which the test must catch: edits of a copy of the RTL, or one the
# bench makes itself
plusarg=
case "$fault" in
  "") ;;
  double_return) plusarg=+fault=double_return ;;
  no_wrap) edit="s/search_group  <= upper_found ? upper_group : lower_group;/search_group  <= upper_found ? upper_group : start_group;/" ;;
  mask_off) edit="s/search_masked <= upper_found \& (upper_group == start_group);/search_masked <= 1'b0;/" ;;
  refill_after_pop) edit="s/assign refill     = search_second \& (free_head_count != 2'd2)/assign refill     = search_second \& (free_head_count == 2'd0)/" ;;
  never_freed) edit="s/else if (free_valid \&\& free_tag == 9'(tag))/else if (1'b0)/" ;;
  held_not_set) edit="s/tag_held\[tag\] <= 1'b1;/tag_held[tag] <= tag_held[tag];/" ;;
  *) echo "FAIL tag_alloc: unknown fault $fault"; exit 1 ;;
esac

out=build/tag_alloc/${fault:-base}
rm -rf $out/rtl
mkdir -p $out/rtl
for file in nqe_tags.sv nqe_sram_tag_table.sv nqe_sram_tag_context.sv nqe_clock_gate.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "FAIL tag_alloc: no $file in $rtl"
    exit 1
  fi
  cp "$rtl/$file" $out/rtl/
done
if [ -n "$edit" ]; then
  sed "$edit" "$rtl/nqe_tags.sv" > $out/rtl/nqe_tags.sv
  if cmp -s "$rtl/nqe_tags.sv" $out/rtl/nqe_tags.sv; then
    echo "FAIL tag_alloc: fault $fault found nothing to change"
    exit 1
  fi
fi

# The file list also serves other simulators
cat > $out/files.f <<EOF
$out/rtl/nqe_tags.sv
$out/rtl/nqe_sram_tag_table.sv
$out/rtl/nqe_sram_tag_context.sv
$out/rtl/nqe_clock_gate.sv
models/fakeram_256x128.sv
models/fakeregfile_128x64.sv
models/ICGx2_ASAP7_75t_L.sv
tests/tag_alloc/tb_tag_alloc.sv
EOF

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 --top-module tb_tag_alloc -Mdir $out/obj -f $out/files.f > $out/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $out/build.log
  echo "FAIL tag_alloc: build failed, see $out/build.log"
  exit 1
fi

$out/obj/Vtb_tag_alloc $plusarg "$@" > $out/sim.log 2>&1
status=$?
cat $out/sim.log
if [ $status -eq 0 ] && grep -q "^tag allocation unit test passed" $out/sim.log; then
  echo "PASS tag_alloc: $rtl${fault:+ with fault $fault}"
  exit 0
fi
echo "FAIL tag_alloc: $rtl${fault:+ with fault $fault}"
exit 1
