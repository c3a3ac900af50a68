#!/bin/sh
# Unit test of the busy query of the AXI write unit: run.sh [RTL folder] [mutation]
rtl=$(cd "${1:-$(dirname "$0")/../../rtl}" 2>/dev/null && pwd)
cd "$(dirname "$0")/../.." || exit 1
if [ -z "$rtl" ] || [ ! -f "$rtl/nqe_axi_write.sv" ]; then
  echo "FAIL write_busy: no nqe_axi_write.sv in ${1:-rtl}"
  exit 1
fi

out=build/write_busy
mkdir -p $out
source=$rtl/nqe_axi_write.sv

# Mutations of a copy of the RTL, each of which the test must catch
case "$2" in
  "") ;;
  queue-compare) edit='s/< queue_count;/<= queue_count;/' ;;
  response-compare) edit='s/< response_count;/<= response_count;/' ;;
  input-term) edit="s/= write_valid & (write_cq == busy_query_cq\\[query\\]);/= 1'b0;/" ;;
  queue-wrap) edit="s/(QUEUE_BITS'(QUEUE_BITS'(index) - queue_read_pointer))/(QUEUE_BITS'(index) - queue_read_pointer)/" ;;
  response-wrap) edit="s/(RESPONSE_BITS'(RESPONSE_BITS'(index)/(RESPONSE_BITS'(index)/;s/- response_read_pointer)) < response_count/- response_read_pointer) < response_count/" ;;
  pair-lanes) edit='s/build_data  = {second_entry, first.entry};/build_data  = {first.entry, second_entry};/' ;;
  no-pair) edit="s/assign pair = second_valid/assign pair = 1'b0 \\& second_valid/" ;;
  aw-hold) edit="s/(address_pending & ~m_axi_awready)/1'b0/" ;;
  error-count) edit="s/count_completion     <= (b_valid & (b_resp == 2'd0)) ?/count_completion     <= b_valid ?/" ;;
  record-room) edit="s/assign response_room = response_count != /assign response_room = response_count + 1'b1 < /" ;;
  *) echo "FAIL write_busy: unknown mutation $2"; exit 1 ;;
esac
if [ -n "$2" ]; then
  source=$out/nqe_axi_write_$2.sv
  sed "$edit" "$rtl/nqe_axi_write.sv" > $source
  if cmp -s "$rtl/nqe_axi_write.sv" $source; then
    echo "FAIL write_busy: mutation $2 found nothing to change"
    exit 1
  fi
fi

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 --top-module tb_write_busy -Mdir $out/obj "$source" rtl/nqe_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv tests/write_busy/tb_write_busy.sv > $out/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $out/build.log
  echo "FAIL write_busy: build failed, see $out/build.log"
  exit 1
fi

$out/obj/Vtb_write_busy > $out/sim.log 2>&1
status=$?
cat $out/sim.log
if [ $status -eq 0 ] && grep -q "^write busy unit test passed" $out/sim.log; then
  echo "PASS write_busy: $source"
  exit 0
fi
echo "FAIL write_busy: $source"
exit 1
