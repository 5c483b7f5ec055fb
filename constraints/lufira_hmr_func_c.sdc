# Lufira-HMR functional mode, stepping C

# Stepping C runs core_clk at 0.926 ns (1.08 GHz), a timing ECO in rounds on stepping B's last
# round. Every other constraint comes from the base file, whose port budgets are shares of this
# period.
set core_clk_period 926
source constraints/lufira_hmr_func.sdc
