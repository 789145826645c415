# fill
# Filler and decap cells go in after global routing and ahead of detailed routing,
# because the decaps carry M1 shapes that the router must see.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl
