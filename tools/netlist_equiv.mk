# Equivalence of two routed netlists with eqcheck

EQCHECK ?= eqcheck
NETLIST_EQUIV_BUDGET_S ?= 600

# $(call netlist_equiv_command,FOLDER,TOP,CLOCKS,plain|supply,LIBERTY)
# Exit 0 is a proof and 1 a difference. Every other end, no answer included, exits 2.
netlist_equiv_command = EQCHECK=$(EQCHECK) tools/netlist_equiv.sh $(1) $(2) "$(3)" $(4) $(THREADS) $(NETLIST_EQUIV_BUDGET_S) $(5)
