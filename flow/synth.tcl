yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set libs $kit/lib/NLDM

# LIBRARIES
# Every flavour is read as a black box so that instantiated cells of any Vt resolve.
# Only the flavours in SYNTH_VT are offered to the mapper.
set map_libs {}
set all_libs {}
foreach vt {L R SL} {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  set group [list \
    $libs/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib]
  lappend all_libs {*}$group
  foreach lib $group {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
  if {$vt in $::env(SYNTH_VT)} {
    lappend map_libs {*}$group
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set flop_lib [lsearch -inline -glob $map_libs *SEQ_*]
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$::env(RTL_FILES)
# Initial values are dropped, since no flop of the kit powers up to one.
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Adders get a Kogge-Stone carry tree and multipliers Booth encoding. The kit's
# full-adder map is left out on purpose, because its ripple cells miss the clock.
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
opt -purge

# REGISTER NAMES
# Name each flop after the net that it drives, for equivalence and scan. Where
# an assignment renames a register, the flop takes the later name.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC MAPPING
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_DIR)/abc_delay.script -D $::env(PERIOD_PS) {*}$lib_args {*}$dont_use_args -constr $constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $out/reports/synth_check.rpt check -assert -mapped
tee -o $out/reports/synth_stat.rpt stat {*}[concat {*}[lmap lib $all_libs {list -liberty $lib}]]
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
