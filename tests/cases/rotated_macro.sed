# Turns queue table B of channel 0 by 180 degrees; check_floorplan must refuse the result.
/^ *- u_channel0\.u_queue_b\.u_macro /s/ N / S /
