set link_inputs [get_ports {link_data[*] link_k[*] link_err[*]}]
set_input_delay {*}$core_outside -max 3.3 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
