# Place and route with laypnr
# The flow's scripts in flow/ keep to OpenROAD's commands, so any OpenROAD build can stand in here.

ROUTER ?= laypnr
ROUTER_OPTIONS ?= -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# $(call router_command,LOG,SCRIPT)
router_command = $(ROUTER) $(ROUTER_OPTIONS) -log $(1) $(2)

# Router settings of the top
# The router's repair buffers every net into or over the hardened partitions against crosstalk, which no limit asks
# for. At the top that added 27,000 buffers in 24,900 nets at global route, so those cures are turned off there.
TOP_ROUTER_SETTINGS ?= tools/router_top.tcl

# Router settings of the timing views
# The views are written so that a timer reads them as sign-off times the routed level.
VIEW_ROUTER_SETTINGS ?= tools/router_views.tcl

# Router settings of hold repair
# The router's hold repair also pads ends that meet the margin narrowly; these settings keep it to the ends that miss.
HOLD_ROUTER_SETTINGS ?= tools/router_hold.tcl
