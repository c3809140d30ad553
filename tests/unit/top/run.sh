#!/bin/sh
# Runs the top unit benches; build products go to build/top.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$out"

# CLOCK GENERATOR AND RESET SEQUENCE (four-state)
iverilog -g2012 -o clock_tb.vvp "$root"/tests/unit/top/clock_tb.sv "$root"/tests/unit/top/drx_cells.sv \
  "$root"/rtl/drx_reset_ctrl.sv "$root"/rtl/drx_clock_gen.sv "$root"/rtl/drx_sync.sv \
  "$root"/rtl/drx_reset_sync.sv "$root"/rtl/drx_clock_mux.sv "$root"/rtl/drx_clock_gate.sv
vvp -n clock_tb.vvp +seed=1 | grep BENCH | tail -1
vvp -n clock_tb.vvp +seed=2 | grep BENCH | tail -1

# LINK QUEUE
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module queue_tb \
  -Mdir obj_queue "$root"/tests/unit/top/queue_tb.sv "$root"/rtl/drx_link_queue.sv "$root"/rtl/drx_sync.sv \
  "$root"/rtl/drx_sram_2p_512x32.sv "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > queue_build.log
./obj_queue/Vqueue_tb +seed=1 | grep BENCH | tail -1
./obj_queue/Vqueue_tb +seed=2 | grep BENCH | tail -1

# LINK RESET INSIDE A VECTOR
# A link reset of the minimum length swept over a vector's writes; the link queue before its fix failed it.
./obj_queue/Vqueue_tb +seed=1 +case=link_reset_in_vector | grep BENCH | tail -1

# BUS SLAVE AND REGISTERS
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bus_tb -Mdir obj_bus \
  "$root"/tests/unit/top/bus_tb.sv "$root"/rtl/drx_ahb_slave.sv "$root"/rtl/drx_regs.sv "$root"/rtl/drx_sync.sv \
  "$root"/rtl/drx_reset_sync.sv > bus_build.log
./obj_bus/Vbus_tb +seed=1 | grep BENCH | tail -1

# PARTIAL-SUM ADDER
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module psum_tb -Mdir obj_psum \
  "$root"/tests/unit/top/psum_tb.sv "$root"/rtl/drx_psum_add.sv "$root"/rtl/drx_clock_gate.sv \
  "$root"/tests/unit/top/drx_cells.sv > psum_build.log
./obj_psum/Vpsum_tb +seed=1 | grep BENCH | tail -1

# BANK WRITER
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bank_tb -Mdir obj_bank \
  "$root"/tests/unit/top/bank_tb.sv "$root"/rtl/drx_bank_writer.sv > bank_build.log
./obj_bank/Vbank_tb +seed=1 | grep BENCH | tail -1

# FOUR-STATE CHECK OF THE TOP
# Icarus cannot parse the partitions' concurrent assertions, so it reads
# copies of the RTL without them.
mkdir -p xrtl
for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  python3 -c "import re, sys; open(sys.argv[2], 'w').write(re.sub(r'\`ifndef SYNTHESIS.*?\`endif', '', open(sys.argv[1]).read(), flags=re.S))" \
    "$root/$file" "xrtl/$(basename "$file")"
done
iverilog -g2012 -DFUNCTIONAL -o xcheck_tb.vvp "$root"/tests/unit/top/xcheck_tb.sv xrtl/*.sv \
  "$root"/tests/unit/top/drx_cells.sv "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2> xcheck_build.log
vvp -n xcheck_tb.vvp | grep BENCH | tail -1
