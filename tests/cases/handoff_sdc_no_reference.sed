s/ -reference_pin \[get_pins \{[^}]*\}\]//
