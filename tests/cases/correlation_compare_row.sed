# A timer correlation table whose C2 row has lost its slack
s/^\(C2 *min *\)[-0-9.]*$/\1INF/
