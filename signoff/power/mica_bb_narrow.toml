include = "signoff/power/narrow.toml"

# Release 1.2's goal: logic power, the top's power less the SRAMs' fixed 46 mW of the limits, at most 80% of release
# 1.1's on the same traffic, window and corner. Release 1.1's routed top gives 91.73 mW here (run 016), so its logic
# power is 45.73 mW, and 46 + 0.8 x 45.73 = 82.58 mW.
[[goal]]
figure = "power_mw"
max = 82.58
