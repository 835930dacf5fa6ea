# A paths list with a fourth register hold path, which the tables lack
/^L3 /a\
L4 min lanes[2].lane.iteration[1].u_iteration.kernel_carry.step2[1]$_DFF_P_/QN lanes[2].lane.iteration[1].u_iteration.kernel_carry.step3[1]$_DFF_P_/D
