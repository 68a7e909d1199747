# Full scan: every flop becomes its scan twin, with the scan enable on scan_en
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $enable connect $scan_enable
    incr flops
  }
}
puts "Scan flops: $flops on [$scan_enable getName]"

# The constraints that name registers apply to the scan flops
source [file join $::env(SCCC_CONSTRAINTS) sccc_flow.sdc]
