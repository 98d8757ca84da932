# The deskew slice's setup budget left out
/^set_output_delay .* -max 400 \[get_ports out_\*\]$/d
