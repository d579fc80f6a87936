# Clock constraint for out-of-context runs
import os

# Constrain from Python, because an LPF would require a pin for every port of the lane. A unit with more than
# one clock names them all in OOC_CLOCKS.
for name in os.environ.get("OOC_CLOCKS", "clk").split():
    ctx.addClock(name, float(os.environ["OOC_MHZ"]))
