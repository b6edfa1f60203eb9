# expect: pins
/^    - est_valid + NET est_valid/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 2070000 /
