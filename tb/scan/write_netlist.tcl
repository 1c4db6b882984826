# Netlist from a database

set platform $::env(FLOW_HOME)/platforms/asap7

# read the kit and block views as the flow does
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
