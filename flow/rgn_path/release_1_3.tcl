# floorplan: the pins as release 1.2 has them, from its routed layout (make release-1.3-pins)
set pin_table flow/rgn_path/release_1_3_pins.csv

# placement: spares after global placement; the repairs and the tree add 1 to 2% to the cells
# placed by then, so the routed layout holds about 1.7% spares
set spare_share 0.0175
set spare_clearance 10.0
set spare_between {}
