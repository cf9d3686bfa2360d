# all 128 channels in narrow mode, timed by the narrow mode's constraints. The window holds six whole chunk periods,
# as in wide mode, and checks/power_window.py derives it.
[power]
mode = "narrow"
workload = "+case=sustained_narrow +case_root=$case_root +verbose"
from_ns = 337345.0
to_ns = 487495.1
