# expect: cannot parse net connections
# The first net loses the closing parenthesis of its first connection.
/^NETS /{n;s/^\(    - [^ ]* ( [^ ]* [^ ]*\) ) /\1 /}
