yosys -import

set out $::env(FLOW_DIR)
file mkdir $out

foreach lib [concat $::env(SLOW_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Keep the module boundaries through ABC, which maps each unit for delay far better than the
# flat block, and flatten afterwards so that instance names follow the hierarchy with '/'.
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

scratchpad -set flatten.separator /
synth -top $::env(DESIGN_NAME) -noabc -run :fine
synth -top $::env(DESIGN_NAME) -noabc -run fine:
renames -wire
opt -purge

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set logic_libs {}
foreach lib $::env(LOGIC_LIBS) {
  lappend logic_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$logic_libs {*}$dont_use \
  -constr $constraints -D $::env(SYNTH_PERIOD_PS)
flatten
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH_CELL) -locell {*}$::env(TIE_LOW_CELL)
insbuf -buf {*}[list $::env(ABC_DRIVER_CELL) A Y]

check -assert -mapped
set stat_libs {}
foreach lib [concat $::env(SLOW_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
