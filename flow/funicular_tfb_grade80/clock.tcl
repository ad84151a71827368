# The grade's clock trees: the compact's plan.
source flow/funicular_tfb_compact/clock.tcl
