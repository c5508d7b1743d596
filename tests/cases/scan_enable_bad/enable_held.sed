# The shift mode holding the scan enable high, as it did before it was timed
/^# Shift enable$/i\
set_case_analysis 1 [get_ports scan_en]
