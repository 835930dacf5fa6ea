# Final DEF of each released layout that is kept whole, by SHA-256 of the
# file: level, checksum, release and the commit whose files built it. The
# last line of a level is the one that base-check compares.
xtc_revb_fast  e329e1f0ace6e41bd43ed74bce268f7c22f16cd197cef7d532e4663f9b3bf1ff  1.5  c178d4c
xtc            e9e66c8c5191325c4beb03f71b50d4917a6d1aefb3226d5bb334cd4649ecd449  1.7  7896c18
xtc_revb       f7ede527660451312c1cefdfce08ef18d8afd5b9a200e1b2c9da4d76274a610c  1.7  7896c18
xtc_revb_fast  fa73f037fc7ff8bbab2fbe2fd8e69921b8e614dc82eef4df9aaa42544c0879d9  1.7  328c8e1
xtc_revb_wide  99a7f507474f998e88746c1c71fcd76f6bc7949bd31c2450a1c2772418f3fcea  1.7  328c8e1
