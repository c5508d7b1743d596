# Functional constraints that leave the scan enable free
/set_case_analysis 0 \[get_ports scan_en\]/d
