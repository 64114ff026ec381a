# ============================================================================
# sim_common.sh
# Common steps of the simulation checks
# ============================================================================

# Sourced by sim_reset_x.sh, sim_mbist_netlist.sh and sim_scan_shift.sh. The
# simulator's command line comes from tools/sim.mk through scripts/checks.mk.

KIT_MODELS=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
MACRO_MODELS="rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv"

fail() {
  echo "FAIL $CHECK_NAME: $*"
  exit 1
}

need_simulator() {
  for variable in SIM_RUN SIM_THREADS SIM_FILES SIM_TOP SIM_DEFINE SIM_SEED SIM_CELLS; do
    eval "value=\${$variable:-}"
    [ -n "$value" ] || fail "$variable is not set; run through make (scripts/checks.mk)"
  done
}

need_file() {
  for path in "$@"; do
    [ -f "$path" ] || fail "$path is missing"
  done
}

# The kit's models are of the RVT cells alone. Every flavour has the same
# function, so the copy of a netlist that is simulated names the RVT cell,
# and its flops and latches take the delayed wrappers of
# tb/stq_netlist_cells.sv. Fill, decap and tap cells have no pins and are
# left out of the copy.
netlist_copy() {
  need_file "$1"
  sed -E -e '/^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* +[^ ]+ *\( *\) *; *$/d' \
    -e 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' \
    -e 's/\bSDFHx([1-4])_ASAP7_75t_R\b/stq_netlist_sdfh #(\1)/g' \
    -e 's/\bDFFHQNx([1-3])_ASAP7_75t_R\b/stq_netlist_dffhqn #(\1)/g' \
    -e 's/\bDLLx([1-3])_ASAP7_75t_R\b/stq_netlist_dll #(\1)/g' \
    "$1" > "$2" || fail "cannot copy $1"
}

# The sequential models use the primitives of the INVBUF file.
cell_models() {
  for model in SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 \
               OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
    need_file "$KIT_MODELS/asap7sc7p5t_$model.v"
    echo "$KIT_MODELS/asap7sc7p5t_$model.v"
  done
  need_file tb/stq_netlist_cells.sv
  echo tb/stq_netlist_cells.sv
}

# RTL sources in the order of design.json, package first.
rtl_sources() {
  need_file design.json
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    || fail "design.json has no file list"
}

# run_simulation LIST TOP LOG [PLUSARGS...]; the status of the run is kept
# in SIM_STATUS.
run_simulation() {
  list=$1
  top=$2
  log=$3
  shift 3
  start=$(date +%s)
  $SIM_RUN $SIM_THREADS $SIM_CELLS $SIM_SEED 1 $SIM_FILES "$list" $SIM_TOP "$top" "$@" > "$log" 2>&1
  SIM_STATUS=$?
  SIM_SECONDS=$(( $(date +%s) - start ))
}
