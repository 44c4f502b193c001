# Write the routed top as DEF for the sign-off run that extracts the parasitics the ECO reads
foreach name {ECO_ODB ECO_DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco def: $name is not set"
  }
}
read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
puts "eco def: $::env(ECO_ODB) written to $::env(ECO_DEF)"
