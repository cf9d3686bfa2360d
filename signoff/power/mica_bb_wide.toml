include = "signoff/power/wide.toml"

# Release 1.2's goal: logic power, the top's power less the SRAMs' fixed 46 mW of the limits, at most 80% of release
# 1.1's on the same traffic, window and corner. Release 1.1's routed top gives 175.90 mW here (run 016), so its logic
# power is 129.90 mW, and 46 + 0.8 x 129.90 = 149.92 mW.
[[goal]]
figure = "power_mw"
max = 149.92
