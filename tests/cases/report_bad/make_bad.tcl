# One SRAM's ground pin taken off its net
read_db $::env(IN)
set sram [[ord::get_db_block] findInst {u_window.g_sram\[1\].u_sram.u_macro}]
foreach iterm [$sram getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
    $iterm disconnect
  }
}
write_db $::env(OUT)
