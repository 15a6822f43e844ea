# Wiring check after detailed routing

# count opens, dead ends and rings
set wiring [check_wiring]
