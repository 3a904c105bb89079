# Place and route with laypnr
# The flow's scripts in flow/ keep to OpenROAD's commands, so any OpenROAD build can stand in here.

ROUTER ?= laypnr
ROUTER_OPTIONS ?= -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# $(call router_command,LOG,SCRIPT)
router_command = $(ROUTER) $(ROUTER_OPTIONS) -log $(1) $(2)
