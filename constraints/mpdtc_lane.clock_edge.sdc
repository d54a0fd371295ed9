# Lane partition, transition budget at the clk pin (ns)

# The top drives each lane's clk pin from a clock buffer of its own and must deliver both edges there
# within these transitions. They are the edges that the lane's sign-off driver on every input, a buf_4,
# gives the lane's own clock net, rounded up, so the lane is signed off at its budget. Its timing views
# are written with the budget of their corner.
set clock_edge_budget [dict create slow 0.55 typical 0.35 fast 0.25]
