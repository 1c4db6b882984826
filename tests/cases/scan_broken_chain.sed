# Scan chain cut
# Reconnect the first scan input in the netlist to scan_en, which is held
# high in shift, so that one chain loses its pattern from that flop on.
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(scan_en)/
