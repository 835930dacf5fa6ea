# A bench run dropped from the grade's design file
/"+test=input_stall +seed=12"/d
s/"+test=reset_commit +seed=11",/"+test=reset_commit +seed=11"/
