# Clock feed of the hardened slices

# Feed the slices by a tree of their own from the pin buffer, so that
# the four slice pins see the same delay. A feed buffer drives one load
# up to half a slice pitch away or two loads a quarter pitch away on each
# side, because two loads half a pitch away failed the clock slew limit.
set slice_pins [lsort -command {apply {{a b} {expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}}}} $slice_pins]
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set feed_y [expr {[lindex [pin_centre [lindex $slice_pins 0]] 1] + 2 * $dbu}]
set centre_x [expr {([lindex [pin_centre [lindex $slice_pins 0]] 0] + [lindex [pin_centre [lindex $slice_pins end]] 0]) / 2}]

# add a feed buffer and return its net
proc feed_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# build the feed, one branch per slice pair
set slice_feed [feed_buffer $block $master clkbuf_slices $centre_x $feed_y $trunk_net]
for {set pair 0} {$pair < [llength $slice_pins]} {incr pair 2} {
  set left [lindex $slice_pins $pair]
  set right [lindex $slice_pins [expr {$pair + 1}]]
  set pair_x [expr {([lindex [pin_centre $left] 0] + [lindex [pin_centre $right] 0]) / 2}]
  set near_net [feed_buffer $block $master clkbuf_slices_${pair}_near \
    [expr {(3 * $centre_x + $pair_x) / 4}] $feed_y $slice_feed]
  set repeater_net [feed_buffer $block $master clkbuf_slices_${pair}_repeater \
    [expr {($centre_x + $pair_x) / 2}] $feed_y $near_net]
  set pair_net [feed_buffer $block $master clkbuf_slices_$pair $pair_x $feed_y $repeater_net]
  foreach pin [list $left $right] {
    set pin_x [lindex [pin_centre $pin] 0]
    set name clkbuf_[[$pin getInst] getName]
    set half_net [feed_buffer $block $master ${name}_repeater [expr {($pair_x + $pin_x) / 2}] $feed_y $pair_net]
    set net [feed_buffer $block $master $name $pin_x $feed_y $half_net]
    $pin connect $net
    puts "flow: [[$pin getInst] getName]/clk on $name, fed from clkbuf_slices_$pair"
  }
}
