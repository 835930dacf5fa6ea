0,/\(FILLER[^ ]*\) + PLACED ( \([0-9]*\) \([0-9]*\) ) N ;/s//\1 + PLACED ( \2 \3 ) FN ;/
