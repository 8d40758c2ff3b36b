# Takes every row from ROW_350 up off the core, as a floorplan at higher utilization would; the utilization check must fail.
/^ROW ROW_3[5-9][0-9][_ ]/d
/^ROW ROW_[4-9][0-9][0-9][_ ]/d
