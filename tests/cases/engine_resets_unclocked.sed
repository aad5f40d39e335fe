# Deletes the reset ports' input delays from the top's SDC, which leaves the
# reset ports and the reset synchronizers' first stages unclocked.
/set_input_delay .*rst_n\]/d
