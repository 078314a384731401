# Port budgets without at_mean_arrival, so that flat timing cannot count them from the top's own registers
s/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/
