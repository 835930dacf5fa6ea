# A paths list whose SRAM read path R1 launches from another output bit, so
# that neither R1 nor its hold twin R2 has a sign-off row
/^R1 /s/rd_out\[31\]/rd_out[30]/
