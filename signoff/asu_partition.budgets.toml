# ============================================================================
# asu_partition.budgets.toml : partition port budgets by mode
# ============================================================================
# The spine registers every partition port beside its pin. Flat timing of
# the assembled top decides whether these budgets hold.

# Every port but the clock, functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
