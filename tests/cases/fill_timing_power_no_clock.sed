# Drop the clock group from a power session's results
/^group\tclock\t/d
