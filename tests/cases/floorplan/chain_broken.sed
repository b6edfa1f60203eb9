# expect: scan_chains
0,/ SCD )/{/ SCD )/s/ ( [^()]* SCD )//}
