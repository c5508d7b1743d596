# The functional core clock at half its period
s/\$::shift_mode ? 10000 : 1000}/$::shift_mode ? 10000 : 500}/
