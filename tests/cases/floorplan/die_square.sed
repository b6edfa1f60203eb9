# expect: die_aspect
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/DIEAREA ( 0 0 ) ( \1 \1 ) ;/
