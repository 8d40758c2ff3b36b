# Moves the top wire of core_clk from Metal2 to Metal3, where it touches neither pin; the abstract trial must find it open.
/^ *- core_clk (/{
n
s/+ ROUTED Metal2 /+ ROUTED Metal3 /
}
