# Synthesis sets the clock on sky130hd at this size. The area script of ABC
# maps for delay, and without the kit's full-adder map the adders come out as
# parallel prefix trees. Yosys's own ABC pass (dropped by -noabc) left ripple
# chains in the adders of run place-3.
# Booth operators without the Kogge-Stone map keep the cell count under the
# specification's bar (98,900 logic cells against 114,000).
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export SYNTH_OPERATIONS_ARGS  = -booth
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 12500
