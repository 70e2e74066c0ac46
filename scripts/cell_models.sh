# Kit cell models for netlist runs

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
             $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
             $cells/empty.v"
sequential_models=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram_models=$(ls rtl/models/*.sv 2> /dev/null)

# Map every flavour onto the RVT models, the only ones the kit has in Verilog
map_flavours() {
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

# Copy the sequential models with a clock-to-output delay
# The kit's models have no delays, so a flop deeper in the clock tree than its
# neighbour takes the neighbour's new bit on the same edge. Every flop and latch
# output is given 10 ps. The timing checks and their delayed nets are left out,
# because the simulators ignore the checks and the nets cost a third of the run
# time.
delayed_sequential_models() {
  local copy=$1 delayed
  awk '/^\t\/\/ Timing$/ {skip = 1} !skip {print} /^\tendspecify$/ {skip = 0}' "$sequential_models" \
    | sed -E -e 's/delayed_//g' -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$copy" \
    || { echo "cannot copy $sequential_models"; return 1; }
  delayed=$(grep -c 'buf #0.01 (Q' "$copy")
  [ "$delayed" -eq 23 ] || { echo "expected 23 flop and latch outputs in $sequential_models, delayed $delayed"; return 1; }
  ! grep -q specify "$copy" || { echo "timing blocks left in $copy"; return 1; }
}
