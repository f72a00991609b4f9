# trial on release 2.4: the top's leaves aim at 150 ps at slow, as the partition's do, in place of
# the libraries' pace (83.6 ps)
lappend tree_options -max_slew 0.15
