# TREES BELOW A DESIGNED TRUNK
# The same bounds as clock_tree.tcl, with the builder held to the nets named in clock_nets: those below the trunk's
# taps and clock gates. Left to itself it would buffer the trunk again from the clock's source. -may_skew 0 keeps it
# from making skew on purpose: at high effort it made the trees of three slices 38 to 44 ps early (top-n3), so that
# no top register sat within 10 ps of the mean that the port budgets count from.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $max_skew -max_slew $max_slew -may_skew 0 -clk_nets $clock_nets
