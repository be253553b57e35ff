# Synthesis of one level (LEVEL) to LVT cells at the slow corner
yosys -import
source flow/config.tcl

set level $::env(LEVEL)
set out build/$level
file mkdir $out/reports

# Cell and macro views
set libs [cell_libs LVT slow]
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# RTL
set files [exec python3 scripts/design_files.py $level files]
# Every RAM is a macro, so arrays stay registers.
set slang_args [list --top $level --ignore-assertions --no-implicit-memories]
foreach define [exec python3 scripts/design_files.py $level defines] {
  lappend slang_args -D $define
}

# The top sees each slice as a hardened block.
if {$level eq "acl_top"} {
  lappend slang_args --blackboxed-module acl_slice
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $level

# Withdrawn macro
select -assert-none t:$withdrawn_macro

# Generic synthesis
# No adder map: the Kogge-Stone carry chain and ABC's delay mapping give faster adders than FAx1/HAxp5.
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Each flop is named after the bit it drives, so scan, reports and equivalence find registers by their RTL names.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flops
set lib_args [concat {*}[lmap lib $libs { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
set seq_lib [lsearch -inline $libs *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFASRHQNx1*
opt
setundef -zero

# Logic, mapped for delay
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
abc -script flow/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# Checks and reports
select -assert-none t:$withdrawn_macro
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
