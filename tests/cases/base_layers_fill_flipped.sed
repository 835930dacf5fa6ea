0,/\(FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( [0-9]* [0-9]* )\) N ;/s//\1 FN ;/
