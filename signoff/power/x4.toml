# x4 in the widths run, from the full staging FIFO until the drain, with the
# same traffic as the x8 window
[power]
mode = "func"
workload = "test=widths,seed=1"
from_ns = 5800
to_ns = 6400
corner = "SS"
