# Ilorin-MXU top-level constraints for timing views, 1 GHz speed grade

# Leave out the driving cell, because the core counts its own driver into every arc
set ::top_views 1
source [file join [file dirname [file normalize [info script]]] mxu_top_1ghz.sdc]
