# The tree builder spends skew on data paths unless it is bounded, and aims its slew at the bound that
# sign-off holds clock pins to on this kit.
lappend tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew
