# expect: routed-nets
# A net that the metal stage did not touch (_000001_, a scan link of the
# APB unit) with its M2 pieces moved to M3 in the metal revision's DEF
/^    - _000001_ /,/;$/s/NEW M2 (/NEW M3 (/
