set beat_outputs [get_ports {out_data[*] out_valid out_last out_err out_link[*]}]
set_output_delay {*}$core_outside -max 4.2 $beat_outputs
set_output_delay {*}$core_outside -min 0.0 $beat_outputs

set_input_delay {*}$core_outside -max 4.2 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
