# The router's hold repair also pads every endpoint that meets the margin narrowly. On the routed database
# that took 902 buffers for three endpoints under the timing ECO's 30 ps, so the ECO repairs only the
# endpoints that miss.
set eco_hold_options {-hold_missed_only}
