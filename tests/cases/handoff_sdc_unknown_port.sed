s/\[get_ports rst_n\]/[get_ports rst_in]/
