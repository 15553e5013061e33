# Parasitics of the detailed route, extracted in a session of their own
# The extractor's segment generation rewrites the routed wires in memory, and
# a detailed route later in the same session then reads them as about 800,000
# shorts in its first pass (run 027's record). The route ECO stage therefore
# reads this SPEF and never extracts before its own route.
source $::env(FLOW_DIR)/platform.tcl
read_db $out/drt.odb
# One extraction rule set covers every corner of the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $out/drt.spef
