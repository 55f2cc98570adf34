# ============================================================================
# spare_list.tcl : spare cells of the final database
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

read_db $::env(SQM_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_\w+_\d+$} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  lappend rows [list $cluster [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] [$inst getOrient] [join $pins " "]]
}
if {![llength $rows]} {
  fail "no spare cells in $::env(SQM_ODB)"
}

file mkdir $build_dir/views
set out [open $build_dir/views/sqm_spares.txt w]
puts $out "# sqm_spares.txt written by flow/spare_list.tcl from the final database"
puts $out "# Location is the cell's origin in um, connections are pin=net (open: unconnected)"
puts $out [format "# %-12s %-28s %-18s %9s %8s %-6s %s" cluster cell master x y orient connections]
foreach row [lsort -dictionary -index 1 $rows] {
  puts $out [format "%-14s %-28s %-18s %9s %8s %-6s %s" {*}$row]
}
close $out
puts "spare list: [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 0}]]] clusters"
