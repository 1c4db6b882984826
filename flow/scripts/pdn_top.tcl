# Top power grid

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find a slice's lowest M6 supply strap, so that every top M8
# strap runs right over the slice's at the same pitch and net order.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_slice"} {
    set slice $inst
    break
  }
}
set lowest ""
foreach net {VDD VSS} {
  foreach pin [[[$slice getMaster] findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && ($lowest eq "" || [$box yMin] < $lowest)} {
        set lowest [$box yMin]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set first [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
      }
    }
  }
}
set strap_pitch 5.4
set strap_centre [expr {([lindex [$slice getLocation] 1] + $centre) / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set offset [expr {fmod($strap_centre - $core_bottom, $strap_pitch)}]
puts "flow: slice strap at $strap_centre um starts with $first, top strap offset $offset um"

# Draw rails and M5 straps in the strip and channels, and an M8 and M9
# mesh over the die with supply pins on M9. The strip has no M6 straps,
# because pdngen cannot repair the M6 channels between the slices
# (PDN-0179), so its M5 straps join the mesh by stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $offset -starts_with $first
# TRACKER_COLUMNS in flow/rse_top.mk follows these M9 straps.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 to V8 cuts need a wider pitch than pdngen's default to keep the
# deck's via spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the mesh on the slices' M6 pins through vertical M7 straps. A
# direct stack between the horizontal M6 and M8 took an M7 enclosure as
# long as the slice is wide, which breaks M7's 640 nm width rule (M7.W.2).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rse_slice
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.078 0.078}

# Join each tracker's M4 pins by M5 straps twice as dense as the strip's,
# for twice the stacked vias to M8, because a tracker draws about 11 mA
# at TT. top_floorplan.py centres each tracker under a pair of the core
# grid's M9 straps (TRACKER_COLUMNS).
define_pdn_grid -name trackers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid trackers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid trackers -layers {M4 M5}
add_pdn_connect -grid trackers -layers {M5 M8} -cut_pitch {0.078 0.078}

# build the grid
pdngen
