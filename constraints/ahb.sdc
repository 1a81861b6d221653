set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs
