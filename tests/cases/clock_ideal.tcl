# Clocks that report_clock_tree.tcl must reject: ideal, so no tree is measured

unset_propagated_clock [all_clocks]
