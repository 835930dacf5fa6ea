# Final DEF of each released layout that is kept whole, by SHA-256 of the
# file: level, checksum, release and commit that recorded it
xtc_revb_fast  e329e1f0ace6e41bd43ed74bce268f7c22f16cd197cef7d532e4663f9b3bf1ff  1.5  c178d4c
