# Simulations of the project's own checks, with Poppy

CHECKS_SIMULATOR ?= poppy

# $(call checks_simulation,TOP,SOURCES,DEFINES,PLUSARGS,LOG)
# Every source is read in nanoseconds, since the netlists carry no timescale of their own.
checks_simulation = timeout $(CHECKS_TIMEOUT) $(CHECKS_SIMULATOR) sim --timescale 1ns/1ps \
  $(addprefix +define+,$(3)) $(2) --top $(1) --seed 1 $(4) > $(5) 2>&1
