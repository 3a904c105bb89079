# Crossings of the spares that eco/eco2/change.toml uses, written by scripts/eco_spares.py

[[crossing]]
scheme = "synchroniser"
from = ["spare_00_pff_0"]
reason = "CONTROL.LOAD_ENABLE (ECO 2) is a level that changes only on an APB write, taken into clk by a two-flop synchronizer of its own on a spare pair, as UOP_ENABLE is"
