#!/bin/sh
# Prove a gate netlist equal to the RTL with eqcheck: equiv.sh NETLIST FOLDER STAGES SCAN TOP LIBS SOURCES THREADS FREED
# The proof pairs registers one to one (mode strict), so it is combinational between register pairs and holds from
# power-up with no reset assumed. With SCAN at 1 the netlist carries stitched chains: scan_en is held low, and
# scan_out is left out of the reference, as it must already be left out of the netlist's copy.
set -e
netlist=$(realpath "$1")
folder=$2
stages=$(realpath "$3")
scan=$4
top=$5
libs=$6
sources=$7
threads=$8
freed=$(realpath "$9")
tools=$(dirname "$(realpath "$0")")

# eqcheck takes no path through a symbolic link and no input in its own folder.
rm -rf "$folder"
mkdir -p "$folder/ref" "$folder/net"
folder=$(realpath "$folder")
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
remove_flags=""
constants=""
if [ "$scan" = 1 ]; then
  remove_flags="--remove-port scan_out"
  constants="constants: {scan_en: 0}"
fi
gatesyn ref --top "$top" $lib_flags $remove_flags --threads "$threads" \
  -o "$folder/ref/golden.v" --findings "$folder/ref/findings.txt" $sources > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }
cp "$folder/ref/golden.v.boxes" "$folder/ref/ref.v.boxes"
cp -r "$stages" "$folder/net/stages"

# Registers pair by name: each flop of the netlist's copy takes the name of its bit in the reference, and is
# rewritten to store its data true, since the kit's flops store the complement. A register bit that synthesis
# dropped as unused becomes a free input of the reference's copy, which hides the logic that reads it, so the
# job stops unless FREED lists that bit with its reason.
python3 "$tools/pair_registers.py" "$folder/ref/golden.v" "$netlist" --true-polarity \
  --reference-out "$folder/ref/ref.v" --netlist-out "$folder/net/net.v" --map "$folder/pairs.tsv" \
  --stages "$folder"/net/stages/*.v --allow "$freed"

# The budget is eqcheck's default of two hours: the placed netlist's proof has taken from a few minutes to 72,
# and a proof that has no answer when the budget runs out fails the job.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: strict
registers: paired
golden_x: free
coarse_cells: true
clock: ['core_clk', 'axi_clk']
control_rule: off
$constants
hints: ['net/stages']
threads: $threads
budget_wall_s: 7200
report_json: 'report.json'
JOB
cd "$folder"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -v 'search is at work' equiv.log | tail -3
exit $status
