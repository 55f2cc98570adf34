# ============================================================================
# model_shell.tcl : block model alone on a shell, as a chip reads it
# ============================================================================

# The shell takes the port list from the final netlist and holds one
# instance of the model, so the model is timed with nothing around it.
proc read_model_shell {model shell} {
  global tech_lef build_dir
  read_lef $tech_lef
  read_lef $build_dir/views/sqm.lef
  read_liberty $model

  set netlist [open $build_dir/views/sqm.v r]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "$direction $range$name;"
      lappend names $name
    } elseif {[llength $declarations]} {
      break
    }
  }
  close $netlist
  if {![llength $names]} {
    fail "no port declarations in $build_dir/views/sqm.v"
  }

  set output [open $shell w]
  puts $output "module sqm_shell ([join $names {, }]);"
  foreach declaration $declarations {
    puts $output "  $declaration"
  }
  puts $output "  sqm u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $shell
  link_design sqm_shell
}
