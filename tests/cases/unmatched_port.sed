# Names the register reset by a name that no port has; the flow check must refuse the query.
s/^set resets \[get_ports {core_rst_n reg_rst_n}\]$/set resets [get_ports {core_rst_n reg_reset_n}]/
