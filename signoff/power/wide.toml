# all 128 channels in wide mode. The window starts two chunk periods after the converter is released and ends with
# the last sample, so it holds six whole periods, each with the capture of one chunk and the passes of the one before.
# checks/power_window.py derives it from the case and a run of it with +verbose.
[power]
workload = "+case=sustained_wide +case_root=$case_root +verbose"
from_ns = 295138.3
to_ns = 345188.4
