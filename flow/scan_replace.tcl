# Scan flip-flops

# Swapped before the power grid is built, since scan_replace fails on a
# database that has one.
scan_replace
