# The slow corner drives mapping. The stock adder map and ABC's first pass are left out because they
# cost about 160 ps at 800 ps on this kit.
export CORNER           = WC
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 800
export SYNTH_HIERARCHICAL = 0
