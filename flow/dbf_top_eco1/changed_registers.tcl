yosys -import

# CELL FUNCTIONS
# Cells are read with their logic, so that flattening gives gates to prove.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $libs/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] [glob $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]] {
  read_liberty -ignore_miss_func $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# NETLISTS
read_verilog $::env(RELEASED)
yosys rename dbf_top gold
read_verilog $::env(PATCHED)
yosys rename dbf_top gate
yosys script $::env(RENAMES)

# Gate and net names of the two syntheses are unrelated, so only registers,
# clock gates, macros and ports are matched.
yosys rename -hide gold/w:_*_
yosys rename -hide gate/w:_*_
yosys rename -hide gold/c:_*_
yosys rename -hide gate/c:_*_
flatten gold gate
opt_clean

# PROOF
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $::env(STATUS) equiv_status
