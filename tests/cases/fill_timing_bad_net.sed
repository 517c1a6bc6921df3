# Give the first extracted net a total that is not a number
0,/^\*D_NET /s/^\(\*D_NET [^ ]*\) .*$/\1 1.2.3/
