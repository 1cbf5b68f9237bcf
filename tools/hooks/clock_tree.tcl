# TREE WITH BOUNDED SKEW AND SLEW
# The router's tree builder spends skew on data paths unless -max_skew bounds it, and -max_slew sets the slew that
# the leaves aim at.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $max_skew -max_slew $max_slew
