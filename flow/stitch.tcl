# Scan chains stitched by location after global placement. The database is
# edited in a session without timing, because the timer does not follow
# deleted tie cells and buffers.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $out/gplace.odb

# Level's own scan order
set order $::env(FLOW_DIR)/$level.scan.tcl
if {[file exists $order]} {
  source $order
}

stitch_scan_chains $::env(SCAN_CHAINS) $out/scan_chains.tsv $::env(BLOCK_CHAINS)

# The port buffers of the chains need their supplies
global_connect

write_db $out/stitch.odb
