/^\*D_NET \*2 /,/^\*END/d
