# Cuts a scan chain at the register file's access flop by tying its scan data pin low; the scan shift must fail.
/^ sg13g2_sdfrbpq_[0-9]* \\u_register_file\.access\$_DFF_PP0_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/
