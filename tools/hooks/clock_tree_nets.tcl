# TREES BELOW A DESIGNED TRUNK
# The same bounds as clock_tree.tcl, with the builder held to the nets named in clock_nets: those below the trunk's
# taps and clock gates. Left to itself it would buffer the trunk again from the clock's source.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $max_skew -max_slew $max_slew -clk_nets $clock_nets
