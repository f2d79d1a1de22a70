#!/bin/sh
set -u
out=${1:-build/frag/prefetch_port}
cases=tests/cases/frag/prefetch_port
lib="rtl/lib/cdc_sync_bit.sv rtl/lib/cdc_gray_count.sv rtl/lib/cdc_restart.sv rtl/lib/cdc_frame_fifo.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-INITIALDLY -Wno-ZERODLY --timescale 1ns/1ps --top-module tb_prefetch_port -CFLAGS -O2"
failed=0
mkdir -p "$out"

# BENCH ON THE RTL
verilator $flags --Mdir "$out/sim" $lib rtl/frag/frag_prefetch.sv tb/frag/tb_prefetch_port.sv \
    > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; echo "FAIL build"; exit 1; }
ls $cases/*.args > /dev/null 2>&1 || { echo "FAIL no cases in $cases"; exit 1; }
for file in $cases/*.args; do
    name=$(basename "$file" .args)
    if timeout 600 "$out/sim/Vtb_prefetch_port" $(cat "$file") > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name"; grep -E '^(ERROR|errors|frames|words)' "$out/$name.log" | head -12; failed=1
    fi
done

# PLANTED FAULTS
test -s $cases/mutants.txt || { echo "FAIL no mutants"; exit 1; }
while IFS='|' read -r name case script; do
    dir="$out/mutant_$name"
    rm -rf "$dir"; mkdir -p "$dir"
    sed "$script" rtl/frag/frag_prefetch.sv > "$dir/frag_prefetch.sv"
    if cmp -s rtl/frag/frag_prefetch.sv "$dir/frag_prefetch.sv"; then
        echo "FAIL mutant $name: the edit matched nothing"; failed=1; continue
    fi
    if ! verilator $flags --Mdir "$dir/sim" $lib "$dir/frag_prefetch.sv" tb/frag/tb_prefetch_port.sv > "$dir/verilate.log" 2>&1; then
        echo "FAIL mutant $name: does not build"; failed=1; continue
    fi
    timeout 600 "$dir/sim/Vtb_prefetch_port" $(cat "$cases/$case.args") > "$dir/run.log" 2>&1
    if grep -q '^FAIL' "$dir/run.log" && grep -q '^errors' "$dir/run.log"; then
        echo "caught $name by $case: $(grep '^errors' "$dir/run.log" | tr '\n' ' ')"
    else
        echo "FAIL mutant $name not caught by $case"; failed=1
    fi
done < $cases/mutants.txt

test $failed -eq 0 && echo "prefetch port: all cases pass and every planted fault is caught"
exit $failed
