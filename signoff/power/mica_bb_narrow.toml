include = "signoff/power/narrow.toml"

# Release 1.4's goal: logic power, the top's power less the SRAMs' fixed 46 mW of the limits, at most 97% of release
# 1.3's on the same traffic, window and corner. Release 1.3's routed top gives 74.51 mW here (run 023), so its logic
# power is 28.51 mW, and 46 + 0.97 x 28.51 = 73.65 mW.
[[goal]]
figure = "power_mw"
max = 73.65
