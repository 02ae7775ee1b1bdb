# x8 in the widths run, from the full staging FIFO until the drain before the
# next width. The traffic has 20% input gaps, errors and replays, and
# SKP_INTERVAL is drawn from 16 to 64.
[power]
mode = "func"
workload = "test=widths,seed=1"
from_ns = 600
to_ns = 1450
corner = "SS"
