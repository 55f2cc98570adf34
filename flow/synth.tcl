# ============================================================================
# synth.tcl : flat Yosys synthesis at the slow corner
# ============================================================================

source flow/settings.tcl
yosys -import

set rtl_files [expr {[info exists ::env(SQM_RTL)] ? $::env(SQM_RTL) : [lsort [glob rtl/*.sv]]}]
set lib $cell_lib($synth_corner)
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}

# ============================================================================
# Read
# ============================================================================

# Kit cells and SRAMs stay black boxes with their Liberty pins
read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
foreach sram $sram_lib($synth_corner) {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $sram
}
read_slang --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# ============================================================================
# Generic synthesis
# ============================================================================

# Register arrays become flops word by word before the memory passes, which
# would widen them and pull an address register into a ROM. The RTL check
# pairs flops by name, and a widened array gives a name to another bit
# (stage_pass[0][4] held stage_pass[1][0]). State machines keep their
# encoding for the same reason.
yosys proc
flatten
memory_collect
memory_map
opt_clean
synth -top $design_name -flatten -nofsm -nordff -run :fine
chformal -remove
opt -purge

# Carry chains map to Kogge-Stone prefix trees. Against the default map this
# took the placed slack from -8.4 to -6.0 ns for 15% more cells.
synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# Flop instances take the name of the register that they drive
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $lib {*}$dont_use
opt
setundef -zero

set constr_file $build_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $synth_driver"
puts $constr "set_load $synth_load_pf"
close $constr
abc -D $synth_period_ps -liberty $lib {*}$dont_use -constr $constr_file -script $synth_abc_script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# ============================================================================
# Checks and output
# ============================================================================

tee -o $build_dir/reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach file [list $lib {*}$sram_lib($synth_corner)] {
  lappend stat_libs -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
