# Yosys synthesis of one level at the slow corner
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Slow-corner libraries: LVT base, SLVT for speed, RVT only for the clock gate
set lvt_libs [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]
set slvt_libs [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]
set lvt_seq [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set rvt_seq [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs $::env(MACRO_LIBS)

foreach lib [concat $lvt_libs $slvt_libs $rvt_seq $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# DFFHQx4 has no scan twin, so only DFFHQN flops reach the scan swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Elaboration
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# The stall replicas (registers named run) and the regional reset registers
# hold equal values by design, and synthesis would merge each group into one
# flop whose output spans the die. Keep them apart.
yosys proc
flatten
setattr -set keep 1 w:*run {%ci1:+$dff[Q]} {t:$dff} %i
setattr -set keep 1 w:*region_reset {%ci1:+$dff[Q]} {t:$dff} %i

# Coarse synthesis, flat
synth -flatten -top $level -run :fine -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -top $level -run fine: -noabc

# Clock gates go in on single-bit flops, after the register arrays are mapped,
# so that every enable of eight bits or more gets one, buses and arrays alike.
# The scan stage moves SE from the tie to scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
chformal -remove
delete t:\$print

# Register names follow the RTL
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# No adder map: ABC builds the adders from gates, which is faster here than FAx1
dfflibmap -liberty $lvt_seq {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib [concat $lvt_libs $slvt_libs] {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Hardened blocks are instantiated without parameters, which the netlist
# readers downstream do not take on a cell
foreach module $::env(BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $text]] {
    if {![string match *parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $out/synth_check.txt check
set stat_libs {}
foreach lib [concat $lvt_libs $slvt_libs $rvt_seq $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
