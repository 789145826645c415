# fill
# Filler and decap cells go in after global routing and ahead of detailed routing,
# because the decaps carry M1 shapes that the router must see. The clock gates are
# RVT cells, which need RVT fillers beside them. The platform adds the SLVT set.
export FILL_CELLS = $(foreach flavor,L R,$(addsuffix $(flavor),$(FILL_CELLS_T)))
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl

# gds
# The platform streams the LVT and SLVT cells only.
export ADDITIONAL_GDS = $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# timing repair at global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_report.tcl
