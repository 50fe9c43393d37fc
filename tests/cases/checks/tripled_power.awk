# Planted fault for the IR check: every instance draws three times its power
BEGIN { FS = OFS = "\t" }
NR == 1 { print; next }
{ $NF = 3 * $NF; print }
