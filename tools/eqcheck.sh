#!/usr/bin/env bash
# ===========================================================================
# eqcheck.sh : eqcheck of a shp netlist against the RTL
# ===========================================================================

set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd -P)
python=${PYTHON:-python3}

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input one level below.
rm -rf "$EQ_DIR"
mkdir -p "$EQ_DIR"
work=$(cd "$EQ_DIR" && pwd -P)
mkdir -p "$work/ref" "$work/net" "$work/lib"

# Inputs
cp $LIB_FILES "$work/lib/"
cp -r "$EQ_STAGES" "$work/hints"
cp "$tools/eqcheck_job.yaml" "$work/job.yaml"

# The kit's SRAM models declare the parameter that the RTL sets, and their Liberty cells replace them.
models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
sram_models="$models/sky130_sram_2kbyte_1rw1r_32x512_8.v $models/sky130_sram_1kbyte_1rw1r_32x256_8.v $models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"

gatesyn ref --top shp -G "LANES=$LANES" $(printf -- '--lib %s ' $LIB_FILES) \
    --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/shp.v" $RTL_FILES $sram_models \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

"$python" "$tools/drop_ports.py" "$EQ_NETLIST" "$work/net/shp.v" --top shp --port scan_out

# Proof
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

tail -n 5 run.log
echo "eqcheck: $EQ_NETLIST against the RTL, exit $status after $seconds s"
exit $status
