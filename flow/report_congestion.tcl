read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_FILE)
