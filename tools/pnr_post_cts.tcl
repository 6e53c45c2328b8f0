# Tree evening hook

# Even out the tree once the macros hang on it, within the tree's skew limit
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
