# expect: scan_chains
0,/ SCD )/s/ ( [^()]* SCD )//
