# release 2.1: release 2.0's layout settings, then its own
source compact/settings.tcl

# clock tree
# buffers of at most eight times the unit drive, at the tree's root and below every clock gate
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
