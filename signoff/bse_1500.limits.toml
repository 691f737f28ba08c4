include = "signoff/bse.limits.toml"

# the 1.5 GHz grade: every limit of the 1.41 GHz part, with clk_core at 667 ps
[[goal]]
figure = "period_ns"
max = 0.667
