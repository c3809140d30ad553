#!/bin/sh
# Unit tests of drx_rx: builds the bench for each CIC order and runs its tests.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rx}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ORDERS=${ORDERS:-"2 3 4 2s"}
TESTS=${TESTS:-"swap sync:1 sync:6 reset:0 reset:3 frame:2 frame:3 frame:5 shift"}
cd "$ROOT"
RTL=${RTL:-rtl}

status=0
for run in $ORDERS; do
  # an order with the suffix s runs the FIR saturation case
  order=${run%s}
  flags=$GEN_FLAGS
  [ "$order" != "$run" ] && flags="$flags --saturate"
  python3 tests/unit/rx/gen_rx_case.py "$BUILD/case$run" --order "$order" $flags
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    -DFUNCTIONAL -GCIC_ORDER="$order" --top-module drx_rx_tb \
    --Mdir "$BUILD/obj$order" -o drx_rx_tb \
    tests/unit/rx/drx_rx_tb.sv tests/unit/rx/sg13g2_slgcp_1.v \
    $RTL/drx_rx.sv $RTL/drx_adc_capture.sv $RTL/drx_nco.sv $RTL/drx_mixer.sv $RTL/drx_cic.sv \
    $RTL/drx_fir.sv $RTL/drx_compress.sv $RTL/drx_sram_1p_256x32.sv $RTL/drx_sram_2p_256x32.sv \
    $RTL/drx_clock_gate.sv \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/build$order.log" 2>&1 || { tail -20 "$BUILD/build$order.log"; exit 1; }
  params=$(cat "$BUILD/case$run/params.txt")
  for entry in $TESTS; do
    test=${entry%%:*}
    delay=${entry#*:}
    [ "$delay" = "$entry" ] && delay=1
    log="$BUILD/order${run}_${test}_${delay}.log"
    "$BUILD/obj$order/drx_rx_tb" +case="$BUILD/case$run" +test="$test" +delay="$delay" $params > "$log" 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1)
    echo "order $run $test delay $delay: $(grep checked "$log" | tail -1) -> ${result:-no result}"
    case "$result" in
      "BENCH PASS") ;;
      *) status=1; grep -E "BENCH FAIL|%Error" "$log" | head -5 ;;
    esac
  done
done
# Four-state runs (Icarus) from unknown flops and SRAM words; the bench
# fails on an unknown control output. Icarus reads no concurrent assertions.
if [ -n "${ICARUS:-1}" ] && [ "$ICARUS" != 0 ]; then
  iverilog -g2012 -DSYNTHESIS -DFUNCTIONAL -o "$BUILD/icarus2.vvp" -s drx_rx_tb \
    tests/unit/rx/drx_rx_tb.sv tests/unit/rx/sg13g2_slgcp_1.v \
    $RTL/drx_rx.sv $RTL/drx_adc_capture.sv $RTL/drx_nco.sv $RTL/drx_mixer.sv $RTL/drx_cic.sv \
    $RTL/drx_fir.sv $RTL/drx_compress.sv $RTL/drx_sram_1p_256x32.sv $RTL/drx_sram_2p_256x32.sv \
    $RTL/drx_clock_gate.sv \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/icarus2.log" 2>&1 || { tail -20 "$BUILD/icarus2.log"; exit 1; }
  params=$(cat "$BUILD/case2/params.txt")
  for test in swap reset; do
    log="$BUILD/icarus2_$test.log"
    vvp -n "$BUILD/icarus2.vvp" +case="$BUILD/case2" +test="$test" +delay=3 $params > "$log" 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1)
    echo "four-state order 2 $test: $(grep checked "$log" | tail -1) -> ${result:-no result}"
    [ "$result" = "BENCH PASS" ] || status=1
  done
fi

exit $status
