yosys -import
source flow/config.tcl

set patch_top msdd_llr_negate_patch
set netlist $::env(ECO_DIR)/patch.v

set map_libs [corner_libs SS LVT]
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $map_libs {
  read_liberty -lib -overwrite $lib
}
read_verilog -sv eco/$patch_top.v
hierarchy -check -top $patch_top
synth -top $patch_top -flatten

# Area first: the patch sits off the critical paths, and every cell takes a free site
abc -D $clock_period_ps {*}$lib_args {*}$dont_use_args
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge

tee -o $::env(ECO_DIR)/patch_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
