# Power grid
source $::env(FLOW_DIR)/platform.tcl
read_db $out/floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$level.pdn.tcl
pdngen

# Every supply pin must reach its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Level blockages that must not shape the grid
if {[info procs after_grid] ne ""} {
  after_grid
}

write_db $out/pdn.odb
