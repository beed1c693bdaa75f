# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set top      $::env(DESIGN)
set out_dir  $::env(BUILD_DIR)
set period   $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_args {}
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
foreach lib $::env(INNER_LIBS) {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Partitions below the top stay black boxes with their RTL port lists.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SLANG_ARGS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Memories are mapped to flops word by word before synthesis, as the rtl
# check reads them. Widened memories pack several words into one flop name.
memory_map

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No adder cells are mapped (FAx1 and HAxp5 are slow at the slow corner), and
# carry chains use a parallel prefix structure.
synth -top $top -flatten -noabc -extra-map +/choices/$::env(ADDER_ARCH).v
opt -purge

# Partition instances keep only their ports: the reader passes the RTL's
# parameters along, which the views of a hardened block do not have.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
    if {![string match "*parameter*" $name]} {
      setparam -unset $name t:$module
    }
  }
}

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Flops are named after the register bit that they drive, so that scan
# chains, constraints and reports read the RTL names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _icg t:ICG*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $::env(MIN_BUF) 0]"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

# The stock script with a delay target maps for delay over all flavours.
abc -D $period -constr $constraint_file {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUF)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
