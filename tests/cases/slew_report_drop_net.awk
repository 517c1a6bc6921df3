# Drop the parasitics of one lane net from a SPEF

BEGIN {
    net = "u_lane0/g_knot\\[3\\]\\.horizontal\\[14\\]"
}

$1 == "*NAME_MAP" {
    in_map = 1
}

$1 == "*PORTS" || $1 == "*D_NET" {
    in_map = 0
}

in_map && $2 == net {
    id = $1
}

$1 == "*D_NET" && $2 == id {
    dropping = 1
    dropped = 1
}

dropping {
    if ($1 == "*END") {
        dropping = 0
    }
    next
}

{
    print
}

END {
    if (!dropped) {
        print "slew_report_drop_net.awk: " net " not found" > "/dev/stderr"
        exit 1
    }
}
