# A core reset holds back the write of a store that has been read
s/assign write_here = writing_valid && /assign write_here = writing_valid \&\& !reset \&\& /
