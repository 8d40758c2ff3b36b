# Puts queue table B of channel 0 on top of queue table A; the flow check must refuse the placement.
/^ *- u_channel0\.u_queue_a\.u_macro /h
/^ *- u_channel0\.u_queue_b\.u_macro /{
G
s/( [0-9]* [0-9]* )\([^\n]*\)\n.*\(( [0-9]* [0-9]* )\).*/\2\1/
}
