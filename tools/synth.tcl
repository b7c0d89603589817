# Synthesis of titmouse_dpd with gatesyn
# Run as: gatesyn tools/synth.tcl; the make include exports the SYNTH_* variables.

set_thread_count $env(SYNTH_THREADS)

# Libraries
# LVT first, since the first Liberty gives the units and LVT is the main flavour; the SRAM model comes last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Registers
# Every register pairs by name with the source and keeps its polarity, so that the equivalence checks and the
# scan swap find each flop of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Logic is optimised across the unit borders but grouped back into the units, and the flat netlist names
# every cell after its unit (u_pd...), so that layout reports can tell the predistorter from the rest.
set_keep_hierarchy -all -across

# Sources and constraints
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# Results
write_netlist -flat -paths $env(SYNTH_NETLIST)
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
