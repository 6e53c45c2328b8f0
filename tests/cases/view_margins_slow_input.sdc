# One slice input far slower than the last point of the view margin check
set_assigned_transition 400 [get_pins {u_slice5/ld_data[3]}]
