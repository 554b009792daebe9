# Appended to the flow constraints: names a pin that the design does not have.
set_false_path -to [get_pins u_no_such_instance/D]
