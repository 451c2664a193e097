# Create the ring clock on no port, so that no register of the ring is clocked,
# and refer the ring's delays to the clock alone
s/^create_clock -name ring_clk -period 10000 \[get_ports ring_clk\]$/create_clock -name ring_clk -period 10000/
s/^set ring \[at_mean_arrival ring_clk\]$/set ring {-clock ring_clk}/
