# the project's own targets on the top of ECO pps_once: those of checks/targets.toml with the ECO's goal for the
# block skew, at most 80 ps where the specification's limit is 100 ps

# clock figures are nominal, midway between early and late arrival, at every corner and mode timed
[skew]
engine_ps = 80
block_ps = 80

[insertion]
most_ps = 700

[pps]
match_ps = 20

[slvt]
most_pct = 35
masters = "*_ASAP7_75t_SL"

# The engine counts its cells over its rows, and the top its own cells, the SRAMs and every engine's cells over
# its core, as the outline was derived. The targets are floorplan figures, so a finished layout is held to the
# band that the floorplan checks accept.
[utilization]
engine_pct = 58
engine_band_pct = [-1, 5]
top_pct = 52
top_band_pct = [-2, 5]

[channels]
most_um = 12

[keepout]
width_um = 40
height_um = 35
ports = ["pll_hi", "pll_lo"]
