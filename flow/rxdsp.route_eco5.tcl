# Fifth route ECO round of the top: the fourth round's script
# (flow/rxdsp.route_eco4.tcl) once more, on the fourth round's route
# (eco5/drt.odb), its extraction and its router report.
#
# Run 037's fourth round left one pin over the slew limit at SS,
# repeater_1459/A at 325.8 ps against 320 ps: its driver,
# repeater_source_545, went from BUFx4 to BUFx6f in that round's first
# slew pass and read under the limit in the second on the wire that it
# had then, but its net, routed again, came out longer. Here the slew step
# reads the new wire and takes the driver one step further. The clock step
# finds no chain buffer driving more than 20 um and changes nothing.

source $::env(FLOW_DIR)/rxdsp.route_eco4.tcl
