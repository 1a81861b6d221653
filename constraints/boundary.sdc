# The neighbours in the channel drive and load each port through their own port cells. An sg13g2_buf_4 and
# 10 fF (one cell input and a short wire across the channel) stand for them, clock ports included.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
