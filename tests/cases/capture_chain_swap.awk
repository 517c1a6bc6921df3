# Swap two flip-flops of chain 3 in a scan chain file

BEGIN {
    chain = 3
    first = 266
    second = 290
}

$1 == "chain" {
    current = $2
}

{
    lines[NR] = $0
}

current == chain && NF == 2 && $1 == first {
    first_line = NR
}

current == chain && NF == 2 && $1 == second {
    second_line = NR
}

END {
    if (!first_line || !second_line) {
        exit 1
    }
    split(lines[first_line], a, " ")
    split(lines[second_line], b, " ")
    lines[first_line] = "  " a[1] " " b[2]
    lines[second_line] = "  " b[1] " " a[2]
    for (line = 1; line <= NR; line++) {
        print lines[line]
    }
}
