#!/bin/sh
# Unit test of the SQ busy rule: run.sh [RTL folder] [mutation]
rtl=$(cd "${1:-$(dirname "$0")/../../rtl}" 2>/dev/null && pwd)
cd "$(dirname "$0")/../.." || exit 1
if [ -z "$rtl" ] || [ ! -f "$rtl/nqe_queue_pointers.sv" ]; then
  echo "FAIL sq_busy: no nqe_queue_pointers.sv in ${1:-rtl}"
  exit 1
fi

# Mutations of the copy, each of which the test must catch
case "$2" in
  "") ;;
  busy-22) edit="s/= |sq_tags_held\[queue\];/= (queue == 22) ? 1'b0 : |sq_tags_held[queue];/" ;;
  busy-0) edit="s/= |sq_tags_held\[queue\];/= (queue == 0) ? 1'b0 : |sq_tags_held[queue];/" ;;
  refuse-off) edit="s/= sq_config_fields & config_enable_bit & sq_busy_all\[config_queue\];/= 1'b0;/" ;;
  status-off) edit="s/sq_busy_all\[status_queue\]};/1'b0};/" ;;
  busy-any) edit="s/= |sq_tags_held\[queue\];/= |sq_tags_held;/" ;;
  enable-busy) edit="s/= fields_here & config_enable_bit & ~sq_busy\[queue\];/= fields_here \& config_enable_bit;/" ;;
  *) echo "FAIL sq_busy: unknown mutation $2"; exit 1 ;;
esac

out=build/sq_busy/${2:-base}
rm -rf $out/rtl
mkdir -p $out/rtl
cp "$rtl/nqe_queue_pointers.sv" $out/rtl/
if [ -n "$2" ]; then
  sed "$edit" "$rtl/nqe_queue_pointers.sv" > $out/rtl/nqe_queue_pointers.sv
  if cmp -s "$rtl/nqe_queue_pointers.sv" $out/rtl/nqe_queue_pointers.sv; then
    echo "FAIL sq_busy: mutation $2 found nothing to change"
    exit 1
  fi
fi

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 --top-module tb_sq_busy -Mdir $out/obj $out/rtl/nqe_queue_pointers.sv rtl/nqe_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv tests/sq_busy/tb_sq_busy.sv > $out/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $out/build.log
  echo "FAIL sq_busy: build failed, see $out/build.log"
  exit 1
fi

$out/obj/Vtb_sq_busy > $out/sim.log 2>&1
status=$?
cat $out/sim.log
if [ $status -eq 0 ] && grep -q "^sq busy unit test passed" $out/sim.log; then
  echo "PASS sq_busy: $rtl${2:+ with mutation $2}"
  exit 0
fi
echo "FAIL sq_busy: $rtl${2:+ with mutation $2}"
exit 1
