# Lufira-HMR functional mode, stepping C

# Run core_clk at 1.08 GHz and take every other constraint from the base stepping, whose port
# budgets are shares of this period.
set core_clk_period 926
source constraints/lufira_hmr_func.sdc
