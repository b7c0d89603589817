#!/bin/sh
# Prove a gate netlist equal to the RTL with eqcheck: equiv.sh NETLIST FOLDER STAGES SCAN TOP LIBS SOURCES THREADS
# Both resets are held for the interface's minimum of 16 core_clk cycles, so that free registers start from
# states that the RTL can reach. With SCAN at 1 the netlist carries stitched chains: scan_en is held low, and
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

# eqcheck takes no path through a symbolic link and no input in its own folder.
rm -rf "$folder"
mkdir -p "$folder/ref" "$folder/net"
folder=$(realpath "$folder")
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
remove_flags=""
[ "$scan" = 1 ] && remove_flags="--remove-port scan_out"
gatesyn ref --top "$top" $lib_flags $remove_flags --threads "$threads" \
  -o "$folder/ref/ref.v" --findings "$folder/ref/findings.txt" $sources > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }
cp "$netlist" "$folder/net/net.v"
cp -r "$stages" "$folder/net/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, axi_rst_n: 0}
reset_cycles: 16
hints: ['net/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
JOB
cd "$folder"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
exit $status
