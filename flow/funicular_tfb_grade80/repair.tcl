# The grade's repair settings: the compact's.
source flow/funicular_tfb_compact/repair.tcl
