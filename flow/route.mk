# global route
export FASTROUTE_TCL = $(BSE_ROOT)/flow/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# the memories have abstracts alone, no layout
export GDS_ALLOW_EMPTY = fakeram.*
