# rxfe ECO settings

# The ECO times every corner that sign-off times
export ECO_CORNERS = slow typ fast

# Capacitance of each corner's extraction against the kit's rules. Sign-off
# extracts the slow corner with 12% more and the fast one with 12% less, and
# keeps the resistance.
export CORNER_CAP_SCALES = slow 1.12 typ 1.00 fast 0.88
