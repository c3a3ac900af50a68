#!/usr/bin/env bash
# Unit tests of the memory, clock-gate and synchronizer wrappers (optional argument: build folder)
set -u
cd "$(dirname "$0")/../.."

out=${1:-build/wrappers}

# Kit of the flow
if [ -z "${FLOW_HOME:-}" ]; then
  echo "wrappers: FLOW_HOME is not set; set it to the flow folder that holds platforms/asap7" >&2
  exit 2
fi
if [ ! -d "$FLOW_HOME" ]; then
  echo "wrappers: FLOW_HOME=$FLOW_HOME is not a folder; set it to the flow folder that holds platforms/asap7" >&2
  exit 2
fi
kit=$FLOW_HOME/platforms/asap7
cell_lib=$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
macros="fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64"
wrappers="tag_table tag_context fetch_buffer queue_context coalescing staging"
passed=0
failed=0

mkdir -p "$out/faults"

report() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $3)"
  fi
}

# A run that must fail passes only when its log shows the expected complaint
expect_fault() {
  local name=$1 status=$2 log=$3 pattern=$4
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log" && ! grep -q "^BENCH PASS" "$log"; then
    report "$name" 0 "$log"
  else
    report "$name" 1 "$log"
  fi
}

for tool in verilator yosys python3 timeout; do
  command -v $tool > /dev/null || report "tool $tool" 1 "PATH"
done
[ -f "$cell_lib" ] || report "kit views" 1 "$kit"

# Model ports against the kit's views
for macro in $macros; do
  log=$out/pins_$macro.log
  python3 tests/wrappers/check_model_pins.py models/$macro.sv $kit/lef/$macro.lef > "$log" 2>&1
  report "pins $macro" $? "$log"
done
log=$out/pins_ICGx2_ASAP7_75t_L.log
python3 tests/wrappers/check_model_pins.py models/ICGx2_ASAP7_75t_L.sv $cell_lib > "$log" 2>&1
report "pins ICGx2_ASAP7_75t_L" $? "$log"

sed 's/\bwmask_in\b/write_mask_in/g' models/fakeregfile_64x64.sv > $out/faults/fakeregfile_64x64.sv
log=$out/pins_fault.log
python3 tests/wrappers/check_model_pins.py $out/faults/fakeregfile_64x64.sv $kit/lef/fakeregfile_64x64.lef > "$log" 2>&1
expect_fault "pins fault: renamed pin" $? "$log" "wmask_in: pin of the view, missing from the model"

# Elaboration by synthesis, with the kit's cells and macros as black boxes
elaborate() {
  local top=$1 log=$2
  shift 2
  local libs="-lib $cell_lib"
  for macro in $macros; do
    libs="$libs $kit/lib/NLDM/$macro.lib"
  done
  timeout 120 yosys -l "$log" -q -p "read_liberty $libs; read_slang $* --top $top; hierarchy -check -top $top; proc; check -assert" > /dev/null 2>&1
}

for wrapper in $wrappers; do
  elaborate nqe_sram_$wrapper $out/yosys_$wrapper.log rtl/nqe_sram_$wrapper.sv rtl/nqe_clock_gate.sv
  report "yosys nqe_sram_$wrapper" $? "$out/yosys_$wrapper.log"
done
for module in nqe_clock_gate nqe_sync; do
  elaborate $module $out/yosys_$module.log rtl/$module.sv
  report "yosys $module" $? "$out/yosys_$module.log"
done

sed 's/\.rd_out  (read_data\[1\])/.rd_out  (read_data[0])/' rtl/nqe_sram_queue_context.sv > $out/faults/nqe_sram_queue_context.sv
elaborate nqe_sram_queue_context $out/yosys_fault_drivers.log $out/faults/nqe_sram_queue_context.sv rtl/nqe_clock_gate.sv
expect_fault "yosys fault: two drivers" $? "$out/yosys_fault_drivers.log" "conflicting drivers"
sed 's/\.ce_in   (enable\[1\])/.cen_in  (enable[1])/' rtl/nqe_sram_queue_context.sv > $out/faults/nqe_sram_queue_context.sv
elaborate nqe_sram_queue_context $out/yosys_fault_pin.log $out/faults/nqe_sram_queue_context.sv rtl/nqe_clock_gate.sv
expect_fault "yosys fault: unknown pin" $? "$out/yosys_fault_pin.log" "cen_in"

# Testbenches in Verilator
sources() {
  case $1 in
    tag_table)     echo rtl/nqe_sram_tag_table.sv models/fakeram_256x128.sv ;;
    tag_context)   echo rtl/nqe_sram_tag_context.sv models/fakeregfile_128x64.sv ;;
    fetch_buffer)  echo rtl/nqe_sram_fetch_buffer.sv models/fakeram7_64x256.sv ;;
    queue_context) echo rtl/nqe_sram_queue_context.sv models/fakeram7_128x64.sv ;;
    coalescing)    echo rtl/nqe_sram_coalescing.sv models/fakeregfile_64x64.sv ;;
    staging)       echo rtl/nqe_sram_staging.sv models/fakeregfile_64x64.sv ;;
  esac
}

checks() {
  case $1 in
    tag_table | fetch_buffer | queue_context) echo data hold gating scan ;;
    tag_context | coalescing | staging)       echo data collision hold gating scan ;;
    sync)                                     echo stages delay ;;
    clock_gate)                               echo level edges ;;
  esac
}

build() {
  local bench=$1 dir=$2
  shift 2
  timeout 600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Itests/wrappers --top-module $bench -Mdir "$dir" \
    tests/wrappers/$bench.sv "$@" > "$dir.log" 2>&1
}

simulate() {
  local binary=$1 log=$2
  shift 2
  timeout 120 "$binary" +verilator+rand+reset+2 "$@" > "$log" 2>&1
}

# A run that must pass ends on the bench's verdict
expect_pass() {
  local name=$1 binary=$2 log=$3 status
  shift 3
  simulate "$binary" "$log" "$@"
  status=$?
  [ $status -eq 0 ] && [ "$(grep -v '^- ' $log | tail -1)" = "BENCH PASS" ] || status=1
  report "$name" $status "$log"
}

# The shift phase opens every macro clock gate by its test enable, which the models would flag
shift_mode="+shift +no_clock_gating_check"

for unit in $wrappers sync clock_gate; do
  case $unit in
    sync | clock_gate) bench=tb_$unit files="rtl/nqe_$unit.sv models/ICGx2_ASAP7_75t_L.sv" ;;
    *)                 bench=tb_sram_$unit files="$(sources $unit) rtl/nqe_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv" ;;
  esac
  dir=$out/$bench
  if ! build $bench $dir $files; then
    report "build $bench" 1 "$dir.log"
    continue
  fi

  for seed in 1 2; do
    expect_pass "$bench seed=$seed" $dir/V$bench $dir/seed$seed.log +verilator+seed+$seed +seed=$seed
  done

  # Shift mode
  if [[ " $(checks $unit) " == *" scan "* ]]; then
    for seed in 1 2; do
      expect_pass "$bench seed=$seed shift" $dir/V$bench $dir/shift_seed$seed.log \
        +verilator+seed+$seed +seed=$seed $shift_mode
    done
  fi

  for check in $(checks $unit); do
    log=$dir/break_$check.log
    flags=
    [ $check = scan ] && flags=$shift_mode
    simulate $dir/V$bench $log +seed=1 +break=$check $flags
    expect_fault "$bench break=$check" $? "$log" "BENCH ERROR $check"
  done
done

# Real faults: a clock gate that never stops, macro models that OR their writes, and a gate without its latch
sed 's/\.ENA  (enable)/.ENA  (1'"'"'b1)/' rtl/nqe_clock_gate.sv > $out/faults/nqe_clock_gate.sv
for unit in $wrappers; do
  dir=$out/faults/tb_sram_${unit}_free_clock
  if build tb_sram_$unit $dir $(sources $unit) $out/faults/nqe_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv; then
    simulate $dir/Vtb_sram_$unit $dir/run.log +seed=1
    expect_fault "tb_sram_$unit fault: free-running clock" $? "$dir/run.log" "pulsed in a cycle without"

    # The models stop the run at the first stray pulse, so run again without them to see
    # that the bench's own gating check finds the fault as well.
    simulate $dir/Vtb_sram_$unit $dir/bench_check.log +seed=1 +no_clock_gating_check
    expect_fault "tb_sram_$unit fault: free-running clock, bench check" $? "$dir/bench_check.log" "BENCH ERROR gating"
  else
    report "build tb_sram_$unit with a free-running clock" 1 "$dir.log"
  fi
done

sed 's/memory\[addr_in\] <= wd_in;/memory[addr_in] <= memory[addr_in] | wd_in;/' models/fakeram_256x128.sv > $out/faults/fakeram_256x128.sv
sed 's/<= (memory\[waddr_in\] & ~wmask_in)/<= memory[waddr_in]/' models/fakeregfile_128x64.sv > $out/faults/fakeregfile_128x64.sv
for unit in tag_table tag_context; do
  dir=$out/faults/tb_sram_${unit}_or_write
  model=$out/faults/$(basename $(sources $unit | cut -d' ' -f2))
  if build tb_sram_$unit $dir rtl/nqe_sram_$unit.sv $model rtl/nqe_clock_gate.sv models/ICGx2_ASAP7_75t_L.sv; then
    simulate $dir/Vtb_sram_$unit $dir/run.log +seed=1
    expect_fault "tb_sram_$unit fault: writes ORed" $? "$dir/run.log" "BENCH ERROR data"
  else
    report "build tb_sram_$unit with ORed writes" 1 "$dir.log"
  fi
done

sed 's/^  always_latch begin$/  always_comb begin/; s/^    if (!CLK)$/    if (1)/' models/ICGx2_ASAP7_75t_L.sv > $out/faults/ICGx2_ASAP7_75t_L.sv
dir=$out/faults/tb_clock_gate_no_latch
if build tb_clock_gate $dir rtl/nqe_clock_gate.sv $out/faults/ICGx2_ASAP7_75t_L.sv; then
  simulate $dir/Vtb_clock_gate $dir/run.log +seed=1
  expect_fault "tb_clock_gate fault: no latch" $? "$dir/run.log" "BENCH ERROR"
else
  report "build tb_clock_gate without a latch" 1 "$dir.log"
fi

echo "wrappers: $passed passed, $failed failed"
[ $failed -eq 0 ]
