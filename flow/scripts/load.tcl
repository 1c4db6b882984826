# Kit views

set_thread_count 4
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# read the physical views
source flow/scripts/read_lefs.tcl

# read timing views at one corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# read a netlist or an earlier stage's database
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_TOP)
}

# Read the constraints. A name that matches nothing stops the stage.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}

# bar cells from repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}]
