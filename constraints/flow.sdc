# Simeulue-CSE layout constraints from scan insertion on (ps, fF)
#
# The functional constraints with scan_en left free: the scan enable then
# gets its buffer tree from repair, and the shift paths from one flop's QN to
# the next one's SI get hold repair on the same clock tree that shifts them.
# Sign-off reads each mode's own SDC, which holds scan_en.

source constraints/func.sdc

# scan enable
# scan_en changes only between shift and capture, which run at the shift
# clock's 10 ns with 4 ns of the period taken outside. Its budget here is
# the same 6 ns, written as an input delay 5 ns ahead of the core clock's
# edge, so that repair builds its tree for that and not for 1 GHz.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max -5000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# No hold check from scan_en. The port is held at 0 in func and at 1 in
# shift, where sign-off times it by case analysis, and it changes only
# between shift and capture, at the shift clock's period of 10 ns and no
# sooner than the shift mode's 4.0 ns input delay after the clk edge. A flop
# that samples SE on that edge therefore sees it change at least 4.0 ns
# after its clock, several times the block's clock insertion (about 600 ps
# at SS, doc/design_review.rst, C2) plus a hold time, so every hold check
# from scan_en is met by over 3 ns. Timed with a minimum input delay
# of 0 on the 1 GHz clock instead, the scan enable's SE pins led the hold
# misses of the detailed route of run release-2 (-62.0 ps at
# g_channel[1].g_bank[1].bank.raw_set[25]_reg/SE), and they moved by tens
# of ps between the placement estimates and the routed parasitics of the
# scan enable's tree, so that the ECO round's hold repair met them in its
# own timing and missed them again on the routed parasitics.
set_false_path -hold -from [get_ports scan_en]
