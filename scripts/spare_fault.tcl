# ============================================================================
# spare_fault.tcl : spare database with one cluster removed
# ============================================================================

source flow/settings.tcl
read_db $::env(SQM_ODB)
set block [ord::get_db_block]

set cluster $::env(SQM_SPARE_CLUSTER)
set nets {}
foreach net [$block getNets] {
  if {[string match ${cluster}_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if {!$removed} {
  puts "FAIL: no cell of $cluster"
  exit 1
}
puts "removed $removed cells of $cluster"
write_db $::env(SQM_FAULT_ODB)
