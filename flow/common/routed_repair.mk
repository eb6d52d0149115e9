# REPAIR ON THE ROUTED DATABASE
# $(1) level, $(2) results folder, $(3) the level's flow command. The router's database is
# kept as 5_2_route_unrepaired.odb. The stage copies its result over 5_2_route.odb only when
# it keeps the repair, and the finish stage reads whichever stands. It runs again when the
# router wrote a new database or a script of the stage changed. A level opts in by calling
# the macro, and its configuration must set ROUTED_HOLD_SLACK_MARGIN and
# ROUTED_SETUP_SLACK_MARGIN (the partitions take theirs from partition.mk).
ROUTED_REPAIR_SCRIPTS = $(wildcard flow/common/routed_repair*.tcl)

define routed_repair
.PHONY: $(1)-route-repair
$(1)-route-repair: $(1)-route
	if [ ! -e $(2)/5_2_route_unrepaired.odb ] || [ $(2)/5_2_route.odb -nt $(2)/5_2_route_repair.done ]; then \
	  cp -p $(2)/5_2_route.odb $(2)/5_2_route_unrepaired.odb; fi
	if [ ! -e $(2)/5_2_route_repair.done ] || \
	   [ -n "$$$$(find $(2)/5_2_route_unrepaired.odb $(ROUTED_REPAIR_SCRIPTS) -newer $(2)/5_2_route_repair.done)" ]; then \
	  $(3) run RUN_SCRIPT=flow/common/routed_repair_extract.tcl RUN_LOG_NAME_STEM=5_2_route_repair_before ROUTED_REPAIR_STEP=before && \
	  $(3) run RUN_SCRIPT=flow/common/routed_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair && \
	  $(3) run RUN_SCRIPT=flow/common/routed_repair_route.tcl RUN_LOG_NAME_STEM=5_2_route_repair_route && \
	  $(3) run RUN_SCRIPT=flow/common/routed_repair_extract.tcl RUN_LOG_NAME_STEM=5_2_route_repair_after ROUTED_REPAIR_STEP=after && \
	  touch $(2)/5_2_route_repair.done; fi
endef
