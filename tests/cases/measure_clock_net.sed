# expect: clock nets driven from outside the tree
# The first net, a signal net, is marked a clock net.
/^NETS /{n;s/ + USE SIGNAL$/ + USE CLOCK/}
