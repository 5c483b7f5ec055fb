# Lufira-HMR functional mode, stepping B

# Stepping B runs core_clk at 0.962 ns (1.04 GHz), a timing ECO in rounds on stepping A's routed
# final database. Every other constraint comes from the base file, whose port budgets are shares
# of this period.
set core_clk_period 962
source constraints/lufira_hmr_func.sdc
