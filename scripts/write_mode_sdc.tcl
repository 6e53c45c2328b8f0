# Mode constraints

source $::env(FLOW_DIR)/load.tcl

# Write the constraints of the session's mode as the timer holds them
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set path $::env(VIEWS_DIR)/${design}_${mode}.sdc
write_sdc $path

# Take the library off the port drivers, so that every corner finds its own buffer
# The timer names the library of the first corner that it read, the slow one, which a session of another corner
# either lacks or would time with the slow buffer.
set file [open $path]
set text [read $file]
close $file
set drivers [regsub -all -- {(set_driving_cell) -library \S+} $text {\1} text]
set file [open $path w]
puts -nonewline $file $text
close $file
puts "write-mode-sdc: $design $mode written, $drivers port drivers without a library"
