# The sign-off's power window. The windows of the project's own power runs
# are in signoff/power (make power-windows).
[power]
mode = "func"
# the sustained x16 part of the workload run, from the first full SKP interval
workload = "test=workload"
from_ns = 2000
to_ns = 6500
# the targets hold at SS, where the locked macro power draws the most current
corner = "SS"
