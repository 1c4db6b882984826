# Kit views at the slow and fast corners

# Pin the thread count (FLOW_THREADS, 4 where unset), because runs
# repeat exactly only at a fixed count.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# read the physical views
source flow/scripts/read_lefs.tcl

# Read the timing views, SS first so that reports default to it.
define_corners SS FF
suppress_message STA 1212
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
    }
    read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
  }

  # The banks have one typical view, which serves both corners.
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# read the database
read_db $::env(STAGE_INPUT)

# Read the constraints. With the tree built, port budgets count from the
# mean clock arrival at the port registers.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# bar cells from repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*}]

# estimate wires until extraction
source $platform/setRC.tcl
set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
