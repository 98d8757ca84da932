# A port pattern that matches nothing in the netlist
s/\[get_ports dmp_\*\]/[get_ports dmq_*]/
