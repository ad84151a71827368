# The eco stage is not written yet. On the routed base database it will move
# the kick_word0..3, kick_plane, kick_valid and ilk_ret pins to the west half
# of the north edge, move the kick and interlock port registers under them
# onto the ungated clk_core leaves that the base leaves there, keep their
# scan-chain order, and repair with clock buffers, clock gates and SRAMs held
# fixed. The budgets become those of the eco revision: pickup input 55%,
# kick output and interlock input 65%.
set eco_pin_zone {900.0 1530.0}
set eco_pin_edge top
set eco_instance_limit 2000
