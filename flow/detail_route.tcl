# Detailed routing

source flow/load.tcl

detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(OUT).antenna.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
