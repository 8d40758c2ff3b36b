# Takes the top 53 rows off the core, as a floorplan at higher utilization would; the utilization check must fail.
/^ROW ROW_3[5-9][0-9][_ ]/d
/^ROW ROW_40[0-9][_ ]/d
