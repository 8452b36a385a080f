yosys -import

# Every flavour and macro as a black box, so that each cell's pins have directions.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $libs/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty -lib $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

read_verilog $::env(NETLIST)
write_json $::env(JSON)
