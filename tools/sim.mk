# Simulator commands

# Four-state run of a file list from unknown registers
# The check scripts fill in {files} and {top} and add their own plusargs. The simulator exits 1 on $error.
SIM_FILES_RUN = $(SIM_TOOL) sim -f {files} --top {top}
