# Global and detailed routing

export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/detail_route_post.tcl
