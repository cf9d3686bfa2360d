# the channels of sustained_wide set up, capture stopped and the converter running, in wide mode. The window lies
# where it does in sustained_wide, and checks/power_window.py derives it.
[power]
workload = "+case=idle +case_root=$case_root +verbose"
from_ns = 294398.3
to_ns = 344448.4
