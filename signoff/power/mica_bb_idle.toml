include = "signoff/power/idle.toml"

# Release 1.4's goal: logic power, the top's power less the SRAMs' fixed 46 mW of the limits, at most 60% of release
# 1.3's with capture stopped, in the same window and corner. Release 1.3's routed top gives 71.09 mW here (run 023),
# so its logic power is 25.09 mW, and 46 + 0.60 x 25.09 = 61.05 mW.
[[goal]]
figure = "power_mw"
max = 61.05
