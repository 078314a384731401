# The compute clock at 643 ps instead of 943, which no path of the design meets
s/^create_clock -name clk -period 943 /create_clock -name clk -period 643 /
