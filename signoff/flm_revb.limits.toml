# Invermere-FLM revision B port budgets, from the specification
#
# Read ahead of the locked limits, so that these entries bind the ports whose
# budgets revision B raises. 55% and 50% of 9.688 ns are rounded up.

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
output_ns = [0.0, 5.33]

[[timing.port]]
name = ["samp_*"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]
