# Timing views of the block, in functional mode. The top's own cells drive the ports, and a driving cell
# here would be counted into every arc of the models, so the ports get none.
set port_drivers 0
source [file join [file dirname [info script]] evb_func.sdc]
