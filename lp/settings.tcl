# release 2.1: release 2.0's layout settings, then its own
source compact/settings.tcl

# clock tree
# buffers of at most eight times the unit drive, at the tree's root and below every clock gate
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}

# clock arrival
# release 2.0's mean arrival at the flops, late derate, from the insertion delay check on its final layout with
# the ECO stage's parasitics of each corner; release 2.1 keeps it within 0.1 ns, so that it drops into a chip
# built for release 2.0
set clock_arrival_reference {slow 1.602 typ 1.029 fast 0.697}
set clock_arrival_tolerance 0.1

# pins
# release 2.0's pin positions, so that the block drops into a chip built for it
source lp/pins_release_2_0.tcl
