# The grade's routing settings: the compact's.
source flow/funicular_tfb_compact/route.tcl
