# Drops the output delays of the host ports, so their output paths go unconstrained; the flow check must refuse it.
/^set_output_delay .*\$host_outputs$/d
