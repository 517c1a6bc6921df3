# Fill boxes as DEF FILLS

# Keep the metal boxes of the list
# Front-end fill has no layer in the LEF, so it is left out.
FNR == NR {
    if ($1 ~ /^(Metal[1-5]|TopMetal1)$/) {
        fills[++count] = sprintf("- LAYER %s RECT ( %d %d ) ( %d %d ) ;", $1, $2, $3, $4, $5)
    }
    next
}

# Write them ahead of the end of the DEF
/^END DESIGN/ {
    printf "FILLS %d ;\n", count
    for (i = 1; i <= count; i++) {
        print fills[i]
    }
    print "END FILLS"
    print ""
}

{ print }
