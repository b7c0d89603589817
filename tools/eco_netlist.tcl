# Netlist edit of the ECO stage, sourced by flow/eco.tcl: laypnr's update_netlist has the routed layout take on the
# new netlist, keeping every cell that still serves and placing new cells near their loads.
set changed_nets [update_netlist $::env(ECO_TARGET)]
puts "eco: update_netlist changed the pins of $changed_nets nets"
