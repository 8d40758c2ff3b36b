# Deliberate test bug: the register port's request flop keeps its value through reset.
0,/request <= 1'b0;/s//request <= request;/
