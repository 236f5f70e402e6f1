# Synthesis sets the clock on sky130hd at this size. The area script of ABC
# maps for delay, and without the kit's full-adder map the adders come out as
# parallel prefix trees. Booth encoding keeps the multipliers within the
# specification's cell count, which Yosys's plain mapping with -noabc missed
# by 14%.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -booth
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 12500
