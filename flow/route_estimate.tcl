# Trial global route of the placed design, for congestion only; the result is
# not kept

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -verbose
