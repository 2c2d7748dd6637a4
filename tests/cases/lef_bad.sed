s/^\( *SIZE\) [0-9.]* BY/\1 90.72 BY/
0,/LAYER M6 ;/s//LAYER M4 ;/
