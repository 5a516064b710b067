# Simeulue-CSE layout constraints from scan insertion on (ps, fF)
#
# The functional constraints with scan_en left free: the scan enable then
# gets its buffer tree from repair, and the shift paths from one flop's QN to
# the next one's SI get hold repair on the same clock tree that shifts them.
# Sign-off reads each mode's own SDC, which holds scan_en.

source constraints/func.sdc

# scan enable
# scan_en changes only between shift and capture, which run at the shift
# clock's 10 ns, and then no sooner than 1.0 ns and no later than 4.0 ns
# after the rising edge of clk at the pin (doc/integration.rst, Scan). Both
# delays count from that edge, not from the mean clock arrival. The late
# one is written 5 ns ahead of the core clock's edge, a budget of 6 ns, so
# that repair builds the scan enable's tree for the shift clock and not for
# 1 GHz. The early one keeps its hold check.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max -5000 [get_ports scan_en]
set_input_delay -clock clk -min 1000 [get_ports scan_en]
