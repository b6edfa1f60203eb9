# expect: outline
s/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;/DIEAREA ( 0 0 ) ( 2900000 1450000 ) ;/
