#!/bin/bash
# tools/equivalence.sh TOP WORK NETLIST [STAGES]
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real WORK folder with every input one folder
# below. Exit 0 alone is a proof: 1 is a difference, 2 no answer in the
# budget, and the rest a refused input.

set -euo pipefail

top=$1
root=$PWD
work=$(realpath "$2")
netlist=$(realpath "$3")
stages=${4:+$(realpath "$4")}
inputs=$work/inputs
mkdir -p "$inputs"
cd "$work"

# netlist and hints
if [[ $netlist != $inputs/* ]]; then
    cp "$netlist" "$inputs/netlist.v"
    netlist=$inputs/netlist.v
fi
rm -rf "$inputs/stages"
hints=""
if [[ -n $stages ]]; then
    cp -r "$stages" "$inputs/stages"
    hints="hints: ['inputs/stages']"
fi

# reference from the RTL or a netlist, without the scan outputs that the
# routed netlist lost
libraries=()
for library in $EQUIVALENCE_LIBS; do
    libraries+=(--lib "$library")
done
parameters=()
for parameter in $EQUIVALENCE_PARAMETERS; do
    parameters+=(-G "$parameter")
done
rtl=()
for file in $EQUIVALENCE_RTL; do
    rtl+=("$root/$file")
done
removed=()
for port in ${EQUIVALENCE_REMOVE_PORTS-scan_out}; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${libraries[@]}" "${parameters[@]}" "${removed[@]}" \
    --findings "$inputs/findings.txt" -o "$inputs/reference.v" "${rtl[@]}" > reference.log 2>&1 \
    || { tail -20 reference.log; exit 1; }

# job
# clk is the only clock input; cfg_clk is gated from it inside the design.
# With two clocks the control rule is off, so glitches on clocks and resets
# and the clk to cfg_clk crossings are not judged here but by timing.
quoted=$(printf "'%s', " $EQUIVALENCE_LIBS)
constants=${EQUIVALENCE_CONSTANTS:-scan_en: 0}
reset=""
if [[ -n ${EQUIVALENCE_RESET:-} ]]; then
    cycles=${EQUIVALENCE_RESET_CYCLES:-4}
    [[ $cycles =~ ^[1-9][0-9]*$ ]] || { echo "equivalence.sh: EQUIVALENCE_RESET_CYCLES is not a count: $cycles"; exit 1; }
    reset=$(printf 'reset: {%s}\nreset_cycles: %s' "$EQUIVALENCE_RESET" "$cycles")
fi
unset_registers=""
if [[ -n ${EQUIVALENCE_UNSET_REGISTERS:-} ]]; then
    unset_registers="unset_registers: $EQUIVALENCE_UNSET_REGISTERS"
fi
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/${netlist#$inputs/}', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: ${EQUIVALENCE_MODE:-replace}
$unset_registers
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$constants}
control_rule: off
$reset
$hints
threads: ${EQUIVALENCE_THREADS:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -20 run.log
exit $status
