#!/bin/sh
# Unit test of the CQ enable rule: run.sh [RTL folder] [mutation]
rtl=$(cd "${1:-$(dirname "$0")/../../rtl}" 2>/dev/null && pwd)
cd "$(dirname "$0")/../.." || exit 1
if [ -z "$rtl" ] || [ ! -f "$rtl/nqe_axi_write.sv" ] || [ ! -f "$rtl/nqe_queue_pointers.sv" ]; then
  echo "FAIL cq_enable: no nqe_axi_write.sv and nqe_queue_pointers.sv in ${1:-rtl}"
  exit 1
fi

# Mutations of the copy, each of which the test must catch
case "$2" in
  "") ;;
  record-early) edit="s/- response_read_pointer)) < response_count;/- response_read_pointer)) < response_count - (RESPONSE_BITS + 1)'(b_valid);/" ;;
  input-term) edit="s/busy_query_held\[query\] = write_valid & (write_cq == busy_query_cq\[query\]);/busy_query_held[query] = 1'b0;/" ;;
  queue-term) edit="s/if (queue_held\[index\] \&\& queue\[index\].cq == busy_query_cq\[query\])/if (1'b0)/" ;;
  global-write) edit="s/busy_query_held\[query\] = write_valid & (write_cq == busy_query_cq\[query\]);/busy_query_held[query] = write_valid | (queue_count != '0) | (response_count != '0);/" ;;
  global-flush) edit="s/config_flush_held = cq_flush_valid & (cq_flush_cq == config_queue);/config_flush_held = cq_flush_valid | (flush_count != 3'd0);/" ;;
  flush-queue) edit="s/ \& ~config_flush_held;/;/;s/ | config_flush_held);/);/" ;;
  flush-waiting) edit="s/if (3'(index) < flush_count \&\& flush_queue\[index\] == config_queue)/if (1'b0)/" ;;
  flush-head) edit="s/if (3'(index) < flush_count \&\& flush_queue\[index\] == config_queue)/if (index == 0 \&\& 3'(index) < flush_count \&\& flush_queue[index] == config_queue)/" ;;
  posting-flag) edit="s/ \& ~cq_flushing_all\[config_queue\] \& ~config_flush_held;/ \& ~config_flush_held;/;s/| cq_flushing_all\[config_queue\] | config_flush_held);/| config_flush_held);/" ;;
  status-query) edit="s/| cq_write_busy\[1\]/| cq_write_busy[0]/" ;;
  status-flush) edit="s/| cq_flushing_all\[status_queue\] | status_flush_held,/| cq_flushing_all[status_queue] | config_flush_held,/" ;;
  *) echo "FAIL cq_enable: unknown mutation $2"; exit 1 ;;
esac

out=build/cq_enable/${2:-base}
rm -rf $out/rtl
mkdir -p $out/rtl
cp "$rtl/nqe_axi_write.sv" "$rtl/nqe_queue_pointers.sv" $out/rtl/
if [ -n "$2" ]; then
  for file in nqe_axi_write.sv nqe_queue_pointers.sv; do
    sed "$edit" "$rtl/$file" > $out/rtl/$file
  done
  if cmp -s "$rtl/nqe_axi_write.sv" $out/rtl/nqe_axi_write.sv \
     && cmp -s "$rtl/nqe_queue_pointers.sv" $out/rtl/nqe_queue_pointers.sv; then
    echo "FAIL cq_enable: mutation $2 found nothing to change"
    exit 1
  fi
fi

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 --top-module tb_cq_enable -Mdir $out/obj $out/rtl/nqe_axi_write.sv $out/rtl/nqe_queue_pointers.sv rtl/nqe_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv tests/cq_enable/tb_cq_enable.sv > $out/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -20 $out/build.log
  echo "FAIL cq_enable: build failed, see $out/build.log"
  exit 1
fi

$out/obj/Vtb_cq_enable > $out/sim.log 2>&1
status=$?
cat $out/sim.log
if [ $status -eq 0 ] && grep -q "^cq enable unit test passed" $out/sim.log; then
  echo "PASS cq_enable: $rtl${2:+ with mutation $2}"
  exit 0
fi
echo "FAIL cq_enable: $rtl${2:+ with mutation $2}"
exit 1
