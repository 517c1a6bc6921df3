# One signal pin under an obstruction

# Find the layer and the first shape of pin NAME (awk -v pin=NAME)
$0 == "  PIN " pin {
    in_pin = 1
}
in_pin && $1 == "LAYER" && layer == "" {
    layer = $2
}
in_pin && $1 == "RECT" && rect == "" {
    rect = $0
    sub(/^ +/, "", rect)
}
$0 == "  END " pin {
    in_pin = 0
}
$0 == "  OBS" {
    in_obstruction = 1
}

{
    print
}

# Repeat the shape as the first obstruction rectangle of its layer
in_obstruction && $0 == "    LAYER " layer " ;" && !done {
    print "     " rect
    done = 1
}

END {
    if (!done) {
        print "pin_route_cover_pin.awk: no shape of pin " pin " or no obstruction on its layer" > "/dev/stderr"
        exit 1
    }
}
