# The wait for a REPLAY_TIMEOUT of 4096 in the config run. No TLP or DLP data
# is offered and no ACK arrives, and the lanes send IDLE FLITs at x16 with a
# SKP every 27 FLIT times. apb_clk is held for the whole wait.
[power]
mode = "func"
workload = "test=config,seed=8"
from_ns = 8400
to_ns = 12400
corner = "SS"
