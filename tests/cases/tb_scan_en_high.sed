# Drives scan_en high through every bench run, so the check that scan_en
# stays low in functional operation must fail.
s/^    scan_en    = 1'b0;$/    scan_en    = 1'b1;/
