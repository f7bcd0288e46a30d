# Scan ports in functional mode (ps)

# scan_en is held low in functional mode, so no flip-flop captures scan_in and scan_out carries
# no functional data. The paths exist only because the last flip-flop of a chain drives both.
set_false_path -from [get_ports {scan_in[*]}]
# Same reason as above, for the chain ends.
set_false_path -to [get_ports {scan_out[*]}]
